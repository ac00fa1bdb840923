module ctu_window #(
  parameter HIST_BINS = 80,
  parameter SLOTS = 10
) (
  input  wire                    clk,
  input  wire                    scan_en,
  input  wire [HIST_BINS*7-1:0]  counts,
  input  wire [4:0]              cfg_width,
  input  wire [SLOTS-1:0]        gate_enable,
  output wire [HIST_BINS*8-1:0]  window_sums,
  output reg  [22:0]             occupied
);

  // width selects are registered to keep decoding out of the window adders, so a
  // new width reaches the window sums one cycle after it is loaded. Each slice has
  // its own copy of the registers, so that no register drives the adders of the
  // whole ring (the flow keeps synthesis from merging the copies).
  wire [16:1] width_is;
  wire [16:1] width_from;

  genvar w, s, f;
  generate
    for (w = 1; w <= 16; w = w + 1) begin : g_width
      assign width_is[w] = cfg_width == w;
      assign width_from[w] = cfg_width >= w;
    end
  endgenerate

  // a bin is occupied when its running count steps up
  wire [HIST_BINS-1:0] rise;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_rise
      assign rise[8*s] = counts[56*s +: 7] != 7'd0;
      for (f = 1; f < 8; f = f + 1) begin : g_fine
        assign rise[8*s + f] = counts[56*s + 7*f +: 7] != counts[56*s + 7*(f - 1) +: 7];
      end
    end
  endgenerate

  // window adders, loaded one slice at a time through its own clock gate
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      wire [167:0] reach = {counts[56*((s + 2) % SLOTS) +: 56],
                            counts[56*((s + 1) % SLOTS) +: 56],
                            counts[56*s +: 56]};
      wire [63:0]  sums;
      reg  [63:0]  held;
      wire         gclk;
      reg  [16:1]  width_hot;
      reg  [16:1]  width_least;

      always @(posedge clk) begin
        width_hot <= width_is;
        width_least <= width_from;
      end

      for (f = 0; f < 8; f = f + 1) begin : g_bin
        ctu_window_sum #(
          .FINE (f)
        ) u_sum (
          .counts      (reach),
          .width_hot   (width_hot),
          .width_least (width_least),
          .sum         (sums[8*f +: 8])
        );
      end

      ctu_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable[s]),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk)
        held <= sums;

      assign window_sums[64*s +: 64] = held;
    end
  endgenerate

  // occupied bins of the decided slice and the two after it, except the last,
  // which no window of the decided slice reaches
  function [22:0] reach_occupied;
    input [HIST_BINS-1:0] occupied_bins;
    input [SLOTS-1:0]     hot;
    integer i;
    begin
      reach_occupied = 23'd0;
      for (i = 0; i < SLOTS; i = i + 1)
        reach_occupied = reach_occupied | ({occupied_bins[8*((i + 2) % SLOTS) +: 7], occupied_bins[8*((i + 1) % SLOTS) +: 8], occupied_bins[8*i +: 8]} & {23{hot[i]}});
    end
  endfunction

  always @(posedge clk)
    occupied <= reach_occupied(rise, gate_enable);

endmodule
