`timescale 1ns/1ps

// quiet behavioural model of the kit macro: same edges and delays, no access log
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // writes land on the falling edge, as in the macro
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
  end

  // outputs go unknown 1 ns after every rising edge, read or not, and a read drives them 3 ns after the
  // falling edge. the data are thus valid only across the next rising edge, so a flop on the wrong edge of
  // the read clock takes unknown data.
  always @(posedge clk0) dout0 <= #1 32'bx;

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) dout0 <= #3 mem[addr0_reg];
  end

  always @(posedge clk1) dout1 <= #1 32'bx;

  always @(negedge clk1) begin
    if (!csb1_reg) dout1 <= #3 mem[addr1_reg];
  end

endmodule
