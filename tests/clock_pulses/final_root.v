`timescale 1ns/1ps

module final_root #(
  parameter PERIOD_PS = 13333
) (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_clk,
  input  wire scan_en,
  input  wire test_mode,
  output wire clk_root
);

  localparam MEASURE_RO = PERIOD_PS == 16000;

  // the other functional clock and hclk run free, out of phase with the bench clocks
  reg other_clk = 1'b0;
  reg hclk = 1'b0;

  initial begin
    #0.7;
    forever begin
      other_clk = 1'b1;
      #(MEASURE_RO ? 6.666 : 8.0);
      other_clk = 1'b0;
      #(MEASURE_RO ? 6.667 : 8.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      hclk = 1'b1;
      #20.0;
      hclk = 1'b0;
      #20.0;
    end
  end

  // every reset follows the bench reset, as in the exit step of the test sequence
  ctu block (
    .clk_sys     (MEASURE_RO ? other_clk : clk),
    .rst_sys_n   (rst_n),
    .time_sync   (1'b0),
    .hit_data    (256'd0),
    .hit_valid   (8'd0),
    .hit_ready   (),
    .trig_word   (),
    .trig_valid  (),
    .trig_accept (1'b0),
    .clk_ro      (MEASURE_RO ? clk : other_clk),
    .rst_ro_n    (rst_n),
    .ro_data     (),
    .ro_valid    (),
    .ro_last     (),
    .ro_ready    (1'b1),
    .hclk        (hclk),
    .hresetn     (rst_n),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .hwrite      (1'b0),
    .htrans      (2'b00),
    .hsize       (3'b010),
    .hready      (1'b1),
    .hwdata      (32'd0),
    .hrdata      (),
    .hreadyout   (),
    .hresp       (),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  // domain root at the output of the controller mux
  generate
    if (MEASURE_RO) begin : ro
      assign clk_root = block.\u_clocks/u_clkctl_ro/u_mux/u_cell .X;
    end else begin : sys
      assign clk_root = block.\u_clocks/u_clkctl_sys/u_mux/u_cell .X;
    end
  endgenerate

endmodule
