module ctu_readout #(
  parameter GUARD = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [135:0] write_pointer,

  input  wire         head_valid,
  input  wire [33:0]  head_header,
  input  wire [71:0]  head_span,
  input  wire [135:0] head_upper,
  input  wire [7:0]   head_overrun,
  output wire         pop,

  output wire [7:0]   read_enable,
  output wire [71:0]  read_address,
  input  wire [255:0] read_data,

  output wire [31:0]  ro_data,
  output wire         ro_valid,
  output wire         ro_last,
  input  wire         ro_ready
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] WAIT = 3'd1;
  localparam [2:0] SEARCH = 3'd2;
  localparam [2:0] COLUMN_HEADER = 3'd3;
  localparam [2:0] COLUMN_HITS = 3'd4;
  localparam [2:0] TRAILER = 3'd5;

  localparam [1:0] OP_EVENT = 2'd0;
  localparam [1:0] OP_COLUMN = 2'd1;
  localparam [1:0] OP_HIT = 2'd2;
  localparam [1:0] OP_TRAILER = 2'd3;

  localparam [3:0] BUFFER_DEPTH = 4'd8;

  reg  [2:0]  state;
  reg  [2:0]  column;
  reg  [2:0]  startup;
  reg         header_pending;
  reg  [16:0] event_start;
  reg  [3:0]  event_length;
  reg  [11:0] event_number;
  reg         event_lost;
  reg  [7:0]  lost_mask;
  reg  [11:0] hits_sent;

  // columns
  wire        search_start;
  wire [7:0]  send_issue;
  wire [7:0]  column_ready;
  wire [7:0]  column_busy;
  wire [7:0]  column_overrun;
  wire [79:0] column_count;
  wire [7:0]  send_more;
  wire [7:0]  result_hit;
  wire [7:0]  result_lost;

  genvar c;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_column
      ctu_readout_column #(
        .GUARD (GUARD)
      ) u_column (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_pointer (write_pointer[17*c +: 17]),
        .load          (pop),
        .load_span     (head_span[9*c +: 9]),
        .load_upper    (head_upper[17*c +: 17]),
        .load_overrun  (head_overrun[c]),
        .window_start  (event_start),
        .window_length (event_length),
        .search_start  (search_start),
        .send_issue    (send_issue[c]),
        .ready         (column_ready[c]),
        .busy          (column_busy[c]),
        .overrun       (column_overrun[c]),
        .count         (column_count[10*c +: 10]),
        .send_more     (send_more[c]),
        .result_hit    (result_hit[c]),
        .result_lost   (result_lost[c]),
        .read_enable   (read_enable[c]),
        .read_address  (read_address[9*c +: 9]),
        .read_data     (read_data[32*c +: 32])
      );
    end
  endgenerate

  // word pipeline, aligned with the ring reads
  reg  [3:0]  op_valid;
  reg  [7:0]  op_kind;
  reg  [11:0] op_column;
  reg  [31:0] hit_word;
  wire [3:0]  buffer_count;
  wire [2:0]  in_flight;
  wire [3:0]  committed;
  wire        can_issue;
  wire        issue_event;
  wire        issue_column;
  wire        issue_hit;
  wire        issue_trailer;
  wire        issue;
  wire [1:0]  issue_kind;
  wire        column_done;
  wire [2:0]  issue_column_number;

  // every word in flight has a place reserved in the buffer
  assign in_flight = {2'd0, op_valid[0]} + {2'd0, op_valid[1]} + {2'd0, op_valid[2]} + {2'd0, op_valid[3]};
  assign committed = buffer_count + {1'b0, in_flight};
  assign can_issue = (committed < BUFFER_DEPTH);
  // a column whose hits are all issued hands on to the next column header, or after column 7 to the
  // trailer, in the same cycle, so that the words of an event follow one another without a gap
  assign column_done = (state == COLUMN_HITS) & ~send_more[column];
  assign issue_event = header_pending & can_issue;
  assign issue_column = (((state == COLUMN_HEADER) & ~header_pending) | (column_done & (column != 3'd7))) & can_issue;
  assign issue_hit = (state == COLUMN_HITS) & send_more[column] & can_issue;
  assign issue_trailer = ((state == TRAILER) | (column_done & (column == 3'd7))) & can_issue;
  assign issue_column_number = column_done ? column + 3'd1 : column;
  assign issue = issue_event | issue_column | issue_hit | issue_trailer;
  assign issue_kind = issue_event ? OP_EVENT :
                      issue_column ? OP_COLUMN :
                      issue_hit ? OP_HIT : OP_TRAILER;
  assign send_issue = issue_hit ? (8'd1 << column) : 8'd0;

  // sequencer
  assign pop = (state == IDLE) & (startup == 3'd4) & head_valid & (op_valid == 4'd0);
  assign search_start = (state == WAIT) & (&column_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      column <= 3'd0;
      startup <= 3'd0;
      header_pending <= 1'b0;
      event_start <= 17'd0;
      event_length <= 4'd0;
      event_number <= 12'd0;
      event_lost <= 1'b0;
    end else begin
      // pointers refill for four cycles after reset before the first event
      if (startup != 3'd4)
        startup <= startup + 3'd1;

      if (issue_event)
        header_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (pop) begin
            event_start <= head_header[16:0];
            event_length <= head_header[20:17];
            event_number <= head_header[32:21];
            event_lost <= head_header[33];
            header_pending <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (search_start)
            state <= SEARCH;
        end
        SEARCH: begin
          if (column_busy == 8'd0) begin
            column <= 3'd0;
            state <= COLUMN_HEADER;
          end
        end
        COLUMN_HEADER: begin
          if (issue_column)
            state <= COLUMN_HITS;
        end
        COLUMN_HITS: begin
          if (!send_more[column]) begin
            if (column == 3'd7) begin
              state <= issue_trailer ? IDLE : TRAILER;
            end else begin
              column <= column + 3'd1;
              state <= issue_column ? COLUMN_HITS : COLUMN_HEADER;
            end
          end
        end
        TRAILER: begin
          if (issue_trailer)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hit word taken from the ring of its column at the third stage
  wire [2:0]  data_column;
  wire [31:0] entry;

  assign data_column = op_column[8:6];
  assign entry = read_data[32*data_column +: 32];

  always @(posedge clk)
    hit_word <= {2'b00, entry[31:26], entry[23:6], entry[5:0]};

  // words formed at the fourth stage
  wire [1:0]  word_kind;
  wire [2:0]  word_column;
  reg  [31:0] word;
  wire        word_hit;
  wire        word_lost;
  wire        word_last;
  wire        push;

  assign word_kind = op_kind[7:6];
  assign word_column = op_column[11:9];
  assign word_hit = result_hit[word_column];
  assign word_lost = result_lost[word_column];
  assign word_last = (word_kind == OP_TRAILER);
  assign push = op_valid[3] & ((word_kind != OP_HIT) | word_hit);

  always @* begin
    case (word_kind)
      OP_EVENT:
        word = {2'b10, event_lost, event_number, event_start};
      OP_COLUMN:
        word = {2'b11, word_column, column_overrun[word_column], 16'd0, column_count[10*word_column +: 10]};
      OP_HIT:
        word = hit_word;
      default:
        word = {2'b01, lost_mask | column_overrun, hits_sent, event_number[9:0]};
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 4'd0;
      op_kind <= 8'd0;
      op_column <= 12'd0;
      lost_mask <= 8'd0;
      hits_sent <= 12'd0;
    end else begin
      op_valid <= {op_valid[2:0], issue};
      op_kind <= {op_kind[5:0], issue_kind};
      op_column <= {op_column[8:0], issue_column_number};

      // trailer counts, overrun is added when the trailer is formed
      if (pop) begin
        lost_mask <= 8'd0;
        hits_sent <= 12'd0;
      end else if (op_valid[3]) begin
        if (word_kind == OP_HIT && word_lost)
          lost_mask[word_column] <= 1'b1;
        if (word_kind == OP_HIT && word_hit)
          hits_sent <= hits_sent + 12'd1;
      end
    end
  end

  ctu_readout_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (word),
    .push_last (word_last),
    .overrun   (column_overrun),
    .count     (buffer_count),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_last   (ro_last),
    .ro_ready  (ro_ready)
  );

endmodule
