module ctu_ahb_bank (
  input  wire         hclk,
  input  wire         hrst_n,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire         hwrite,
  input  wire [1:0]   htrans,
  input  wire [2:0]   hsize,
  input  wire         hready,
  input  wire [31:0]  hwdata,
  output wire [31:0]  hrdata,
  output wire         hreadyout,
  output wire         hresp,
  input  wire         sys_reset_hclk,
  input  wire         ro_reset_hclk,
  output reg          cfg_req,
  input  wire         cfg_ack,
  output reg  [7:0]   shadow_threshold,
  output reg  [4:0]   shadow_width,
  output reg  [7:0]   shadow_admit_offset,
  output reg  [11:0]  shadow_latency,
  output reg  [3:0]   shadow_ro_length,
  output reg  [47:0]  shadow_floor,
  output wire [511:0] shadow_mask,
  output reg          snapshot_req,
  input  wire         snapshot_ack,
  input  wire [15:0]  snapshot_dropped,
  input  wire [15:0]  snapshot_early,
  input  wire [15:0]  snapshot_late,
  input  wire [15:0]  snapshot_collided,
  input  wire [15:0]  snapshot_triggers,
  input  wire [15:0]  snapshot_accept_lost,
  input  wire         snapshot_time_synced
);

  localparam ADDR_ID                = 12'h000;
  localparam ADDR_THRESHOLD         = 12'h004;
  localparam ADDR_WIDTH             = 12'h008;
  localparam ADDR_ADMIT_OFFSET      = 12'h00C;
  localparam ADDR_LATENCY           = 12'h010;
  localparam ADDR_RO_LENGTH         = 12'h014;
  localparam ADDR_STATUS            = 12'h018;
  localparam ADDR_FLOOR_LO          = 12'h020;
  localparam ADDR_FLOOR_HI          = 12'h024;
  localparam ADDR_COUNT_DROPPED     = 12'h080;
  localparam ADDR_COUNT_EARLY       = 12'h084;
  localparam ADDR_COUNT_LATE        = 12'h088;
  localparam ADDR_COUNT_COLLIDED    = 12'h08C;
  localparam ADDR_COUNT_TRIGGERS    = 12'h090;
  localparam ADDR_COUNT_ACCEPT_LOST = 12'h094;

  localparam ID_VALUE = 32'h4354_5501;

  // address phase
  reg        phase_write;
  reg        phase_read;
  reg [11:0] phase_address;
  reg        error_first;
  reg        error_second;
  wire       write_wait;
  wire       address_valid;
  wire       size_ok;

  assign hreadyout = ~write_wait & ~error_first;
  assign hresp = error_first | error_second;

  // hreadyout is included so that a master holding hready high cannot
  // start a new transfer during a wait state of this slave
  assign address_valid = hsel & hready & htrans[1] & hreadyout;
  assign size_ok = (hsize == 3'b010);

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      phase_write <= 1'b0;
      phase_read <= 1'b0;
      phase_address <= 12'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (hreadyout) begin
        phase_write <= address_valid & size_ok & hwrite;
        phase_read <= address_valid & size_ok & ~hwrite;
      end
      if (address_valid) begin
        phase_address <= haddr;
      end
      error_first <= address_valid & ~size_ok;
      error_second <= error_first;
    end
  end

  // register decode
  wire select_threshold;
  wire select_width;
  wire select_admit_offset;
  wire select_latency;
  wire select_ro_length;
  wire select_floor_lo;
  wire select_floor_hi;
  wire select_mask;
  wire select_rw;

  assign select_threshold = (phase_address == ADDR_THRESHOLD);
  assign select_width = (phase_address == ADDR_WIDTH);
  assign select_admit_offset = (phase_address == ADDR_ADMIT_OFFSET);
  assign select_latency = (phase_address == ADDR_LATENCY);
  assign select_ro_length = (phase_address == ADDR_RO_LENGTH);
  assign select_floor_lo = (phase_address == ADDR_FLOOR_LO);
  assign select_floor_hi = (phase_address == ADDR_FLOOR_HI);
  assign select_mask = (phase_address[11:6] == 6'b000001) & (phase_address[1:0] == 2'b00);
  assign select_rw = select_threshold | select_width | select_admit_offset | select_latency
                   | select_ro_length | select_floor_lo | select_floor_hi | select_mask;

  // the reset flags rise without regard to hclk, so the bank acts on synchronized copies to keep
  // hreadyout, hrdata and its own state in step with the master
  wire sys_reset_seen;
  wire ro_reset_seen;

  ctu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1)
  ) u_sys_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (sys_reset_hclk),
    .q     (sys_reset_seen)
  );

  ctu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1)
  ) u_ro_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ro_reset_hclk),
    .q     (ro_reset_seen)
  );

  // configuration transfer
  reg  transfer_due;
  wire cfg_ack_seen;
  wire cfg_busy;
  wire write_commit;
  wire cfg_start;

  ctu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  assign cfg_busy = cfg_req | cfg_ack_seen;

  // while clk_sys is in reset a write completes at once, and the reload
  // after that reset carries it
  assign write_wait = phase_write & select_rw & cfg_busy & ~sys_reset_seen;
  assign write_commit = phase_write & ~write_wait;
  assign cfg_start = ~sys_reset_seen & ~cfg_busy & (transfer_due | (write_commit & select_rw));

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_req <= 1'b0;
      transfer_due <= 1'b1;
    end else if (sys_reset_seen) begin
      cfg_req <= 1'b0;
      transfer_due <= 1'b1;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
      transfer_due <= 1'b0;
    end else if (cfg_ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  // configuration registers
  wire [4:0] width_field;
  wire [7:0] threshold_written;
  wire [4:0] width_written;

  assign width_field = hwdata[4:0];
  assign threshold_written = (hwdata[7:0] == 8'd0) ? 8'd1 : hwdata[7:0];
  assign width_written = (width_field < 5'd2) ? 5'd2 : (width_field > 5'd16) ? 5'd16 : width_field;

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      shadow_threshold <= 8'd8;
      shadow_width <= 5'd4;
      shadow_admit_offset <= 8'd0;
      shadow_latency <= 12'd64;
      shadow_ro_length <= 4'd3;
      shadow_floor <= 48'd0;
    end else if (write_commit) begin
      if (select_threshold) begin
        shadow_threshold <= threshold_written;
      end
      if (select_width) begin
        shadow_width <= width_written;
      end
      if (select_admit_offset) begin
        shadow_admit_offset <= hwdata[7:0];
      end
      if (select_latency) begin
        shadow_latency <= hwdata[11:0];
      end
      if (select_ro_length) begin
        shadow_ro_length <= hwdata[3:0];
      end
      if (select_floor_lo) begin
        shadow_floor[23:0] <= {hwdata[29:24], hwdata[21:16], hwdata[13:8], hwdata[5:0]};
      end
      if (select_floor_hi) begin
        shadow_floor[47:24] <= {hwdata[29:24], hwdata[21:16], hwdata[13:8], hwdata[5:0]};
      end
    end
  end

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_mask
      reg [31:0] word;

      always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
          word <= 32'd0;
        end else if (write_commit && select_mask && phase_address[5:2] == k) begin
          word <= hwdata;
        end
      end

      assign shadow_mask[32*k+31:32*k] = word;
    end
  endgenerate

  // status snapshot
  reg  [15:0] status_dropped;
  reg  [15:0] status_early;
  reg  [15:0] status_late;
  reg  [15:0] status_collided;
  reg  [15:0] status_triggers;
  reg  [15:0] status_accept_lost;
  reg         status_time_synced;
  wire        snapshot_ack_seen;

  ctu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_snapshot_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  // counters restart from zero with clk_sys, so the copies are cleared with it
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      snapshot_req <= 1'b0;
      status_dropped <= 16'd0;
      status_early <= 16'd0;
      status_late <= 16'd0;
      status_collided <= 16'd0;
      status_triggers <= 16'd0;
      status_accept_lost <= 16'd0;
      status_time_synced <= 1'b0;
    end else if (sys_reset_seen) begin
      snapshot_req <= 1'b0;
      status_dropped <= 16'd0;
      status_early <= 16'd0;
      status_late <= 16'd0;
      status_collided <= 16'd0;
      status_triggers <= 16'd0;
      status_accept_lost <= 16'd0;
      status_time_synced <= 1'b0;
    end else if (snapshot_req && snapshot_ack_seen) begin
      snapshot_req <= 1'b0;
      status_dropped <= snapshot_dropped;
      status_early <= snapshot_early;
      status_late <= snapshot_late;
      status_collided <= snapshot_collided;
      status_triggers <= snapshot_triggers;
      status_accept_lost <= snapshot_accept_lost;
      status_time_synced <= snapshot_time_synced;
    end else if (!snapshot_req && !snapshot_ack_seen) begin
      snapshot_req <= 1'b1;
    end
  end

  // read data
  wire [31:0] status_word;
  wire [31:0] mask_word;
  reg  [31:0] read_word;

  assign status_word = {28'd0, transfer_due | cfg_busy, status_time_synced, ro_reset_seen, sys_reset_seen};
  assign mask_word = shadow_mask[32*phase_address[5:2] +: 32];

  always @* begin
    case (phase_address)
      ADDR_ID:                read_word = ID_VALUE;
      ADDR_THRESHOLD:         read_word = {24'd0, shadow_threshold};
      ADDR_WIDTH:             read_word = {27'd0, shadow_width};
      ADDR_ADMIT_OFFSET:      read_word = {24'd0, shadow_admit_offset};
      ADDR_LATENCY:           read_word = {20'd0, shadow_latency};
      ADDR_RO_LENGTH:         read_word = {28'd0, shadow_ro_length};
      ADDR_STATUS:            read_word = status_word;
      ADDR_FLOOR_LO:          read_word = {2'd0, shadow_floor[23:18], 2'd0, shadow_floor[17:12], 2'd0, shadow_floor[11:6], 2'd0, shadow_floor[5:0]};
      ADDR_FLOOR_HI:          read_word = {2'd0, shadow_floor[47:42], 2'd0, shadow_floor[41:36], 2'd0, shadow_floor[35:30], 2'd0, shadow_floor[29:24]};
      ADDR_COUNT_DROPPED:     read_word = {16'd0, status_dropped};
      ADDR_COUNT_EARLY:       read_word = {16'd0, status_early};
      ADDR_COUNT_LATE:        read_word = {16'd0, status_late};
      ADDR_COUNT_COLLIDED:    read_word = {16'd0, status_collided};
      ADDR_COUNT_TRIGGERS:    read_word = {16'd0, status_triggers};
      ADDR_COUNT_ACCEPT_LOST: read_word = {16'd0, status_accept_lost};
      default:                read_word = select_mask ? mask_word : 32'd0;
    endcase
  end

  assign hrdata = phase_read ? read_word : 32'd0;

endmodule
