module ctu_trig_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  cand_valid,
  input  wire [8:0]  cand_fine,
  input  wire [23:0] cand_sum,
  input  wire [11:0] cand_count,
  input  wire [16:0] cand_time,
  output reg  [31:0] trig_word,
  output reg         trig_valid,
  output reg  [3:0]  inc_collided,
  output reg         inc_trigger
);

  // candidates for the next slice and the one after, held until their own slice leaves
  reg        next_valid;
  reg [2:0]  next_fine;
  reg [7:0]  next_sum;
  reg [3:0]  next_count;
  reg [16:0] next_time;

  reg        later_valid;
  reg [2:0]  later_fine;
  reg [7:0]  later_sum;
  reg [3:0]  later_count;
  reg [16:0] later_time;

  reg        last_valid;
  reg [2:0]  last_fine;
  reg [7:0]  last_sum;
  reg [3:0]  last_count;
  reg [16:0] last_time;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_count <= 4'd0;
      later_valid <= 1'b0;
      later_count <= 4'd0;
      last_valid <= 1'b0;
      last_count <= 4'd0;
    end else begin
      next_valid <= cand_valid[1];
      next_count <= cand_count[7:4];
      later_valid <= cand_valid[2];
      later_count <= cand_count[11:8];
      last_valid <= later_valid;
      last_count <= later_count;
    end
  end

  always @(posedge clk) begin
    next_fine <= cand_fine[5:3];
    next_sum <= cand_sum[15:8];
    next_time <= cand_time + 17'd1;
    later_fine <= cand_fine[8:6];
    later_sum <= cand_sum[23:16];
    later_time <= cand_time + 17'd2;
    last_fine <= later_fine;
    last_sum <= later_sum;
    last_time <= later_time;
  end

  // the candidate decided earliest has the earliest leading time
  wire [3:0] total = last_count + next_count + cand_count[3:0];
  wire       send = last_valid || next_valid || cand_valid[0];

  reg [31:0] word;

  // the saturation flag stays low because no window can reach 256 hits
  always @* begin
    if (last_valid)
      word = {last_time, last_fine, last_sum, 1'b0, total > 4'd1, 2'd2};
    else if (next_valid)
      word = {next_time, next_fine, next_sum, 1'b0, total > 4'd1, 2'd1};
    else
      word = {cand_time, cand_fine[2:0], cand_sum[7:0], 1'b0, total > 4'd1, 2'd0};
  end

  // transport stage in the middle write channel
  // The word crosses the macro field to the east edge in two halves, through this
  // register, which takes one of the two spare latency cycles at 80 bins. It loads
  // every cycle, zero between triggers, because trig_word takes it only behind
  // transport_valid. With a load enable, synthesis merged the hold into the word's
  // last gate in the west band, and each bit crossed the west half of the channel twice.
  reg [31:0] transport_word;
  reg        transport_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_word <= 32'd0;
      transport_valid <= 1'b0;
      inc_collided <= 4'd0;
      inc_trigger <= 1'b0;
    end else begin
      transport_word <= send ? word : 32'd0;
      transport_valid <= send;
      inc_collided <= send ? total - 4'd1 : 4'd0;
      inc_trigger <= send;
    end
  end

  // east output register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_word <= 32'd0;
      trig_valid <= 1'b0;
    end else begin
      if (transport_valid)
        trig_word <= transport_word;
      trig_valid <= transport_valid;
    end
  end

endmodule
