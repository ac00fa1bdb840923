module ctu_clock_ctrl (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_clk,
  input  wire scan_en,
  input  wire test_mode,
  output wire clk_root
);

  // scan patterns may pulse the reset pins during capture, so the controller
  // takes its reset only in functional mode
  wire control_rst_n;

  assign control_rst_n = rst_n | test_mode;

  // test pins into the functional clock
  wire test_mode_sync;
  wire scan_en_sync;
  reg  scan_en_last;

  ctu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_test_mode_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  ctu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_scan_en_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  always @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      scan_en_last <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
    end
  end

  // capture pulse count
  wire      capture_start;
  reg [1:0] pulses_left;

  assign capture_start = test_mode_sync & scan_en_last & ~scan_en_sync;

  always @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      pulses_left <= 2'd0;
    end else if (capture_start) begin
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  // functional gate
  wire gate_enable;
  wire gated_clk;

  assign gate_enable = ~test_mode_sync | (pulses_left != 2'd0);

  ctu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  // func_quiet high means that the gate latch held its enable low through the last low phase, so the
  // gated clock is low and stays low for as long as gate_enable stays low
  reg func_quiet;

  always @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      func_quiet <= 1'b0;
    end else begin
      func_quiet <= ~gate_enable;
    end
  end

  // root mux
  // the select falls with either test pin while the gate is closed, and rises only through the latch once
  // the gate has closed and while scan_clk is low, so that no functional or scan_clk pulse is cut
  wire scan_request;
  wire scan_ready;
  wire root_select;

  assign scan_request = test_mode & scan_en & func_quiet;

  sky130_fd_sc_hd__dlxtn_1 u_scan_ready (
    .D      (scan_request),
    .GATE_N (scan_clk),
    .Q      (scan_ready)
  );

  assign root_select = test_mode & scan_en & scan_ready;

  ctu_clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (root_select),
    .clk_out (clk_root)
  );

endmodule
