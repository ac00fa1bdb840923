`timescale 1ns/1ps

module ctu_tb;

  localparam int STIM_WORDS = 1 << 16;
  localparam int TRIG_WORDS = 1 << 14;
  localparam int IGNORE_WORDS = 1 << 10;
  localparam int EVENT_WORDS = 1 << 14;
  localparam int HIT_WORDS = 1 << 15;
  localparam int AHB_OPS = 1 << 12;
  localparam int EVENT_RECORD = 28;
  localparam int COARSE_MOD = 1 << 17;
  localparam int LATENCY = 18;
  // the ring keeps 496 live entries, and both limits leave 24 entries for the pointer synchronizers
  localparam int LIVE_MARGIN = 472;
  localparam int OVERRUN_MARGIN = 536;
  localparam int MAX_WAITS = 16;
  // gate-level runs see hrdata settle a few ns after the edge
  localparam real HRDATA_SETTLE_NS = 10.0;

  localparam int OP_SYNC = 8'h02;
  localparam int OP_ACCEPT = 8'h03;
  localparam int OP_FILL = 8'h04;
  localparam int OP_RESET = 8'h05;
  localparam int OP_READY = 8'h06;
  localparam int OP_AHB = 8'h07;
  localparam int OP_PHASE = 8'h08;
  localparam int OP_IDLE_CHECK = 8'h09;
  localparam int OP_MEASURE_START = 8'h0A;
  localparam int OP_MEASURE_STOP = 8'h0B;
  localparam int OP_PRINT_LATENCY = 8'h0C;
  localparam int OP_TEST = 8'h0D;
  localparam int OP_CAPTURE_CHECK = 8'h0E;
  localparam int OP_RATE_CHECK = 8'h0F;
  localparam int OP_END = 8'hFF;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int REQUIRED = 0;
  localparam int NEVER_COMPLETE = 2;

  localparam int AHB_CHECK_DATA = 1;
  localparam int AHB_EXPECT_ERROR = 2;
  localparam int AHB_MAY_WAIT = 4;
  localparam int AHB_ABORTABLE = 8;
  localparam int AHB_OTHER = 16;

  // dut ports
  logic [255:0] hit_data;
  logic [7:0]   hit_valid;
  wire  [7:0]   hit_ready;
  wire  [31:0]  trig_word;
  wire          trig_valid;
  logic         trig_accept;
  logic         clk_ro;
  logic         rst_ro_n;
  wire  [31:0]  ro_data;
  wire          ro_valid;
  wire          ro_last;
  logic         ro_ready;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic         hwrite;
  logic [1:0]   htrans;
  logic [2:0]   hsize;
  wire          hready;
  logic [31:0]  hwdata;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         clk_sys;
  logic         rst_sys_n;
  logic         time_sync;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // another slave on the bus inserts wait states of its own
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_phase ? other_ready : hreadyout;

  ctu dut (
    .hit_data    (hit_data),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .trig_word   (trig_word),
    .trig_valid  (trig_valid),
    .trig_accept (trig_accept),
    .clk_ro      (clk_ro),
    .rst_ro_n    (rst_ro_n),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_last     (ro_last),
    .ro_ready    (ro_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .hwrite      (hwrite),
    .htrans      (htrans),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .time_sync   (time_sync),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case files
  string test_name;
  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] trig [0:TRIG_WORDS-1];
  logic [31:0] ignore_list [0:IGNORE_WORDS-1];
  logic [31:0] events [0:EVENT_WORDS-1];
  logic [31:0] hits [0:HIT_WORDS-1];
  int stim_count;
  int trig_count;
  int ignore_count;
  int event_count;
  int hit_count;
  bit loaded = 0;

  // run state
  int sys_cycle = -1;
  int stim_pos = 1;
  int end_edge = -1;
  int sys_release_edges = 0;
  int sync_edge = 0;
  int sync_edge_next = 0;
  int write_count [8];

  int sys_period_ps;
  int sys_high_ps;
  int sys_low_ps;
  int stretch_ps = 0;
  real period_ns = 13.333;

  logic [31:0] link_history [8];
  int link_words = 0;

  bit failed = 0;

  // $finish lets the current time step run on, so only the first failure is reported
  task automatic fail(input string message);
    if (failed) return;
    failed = 1;
    if (link_words > 0) begin
      $write("last readout words:");
      for (int i = (link_words > 8 ? link_words - 8 : 0); i < link_words; i++) $write(" %08x", link_history[i % 8]);
      $write("\n");
    end
    $display("BENCH FAIL %s (test %s, clk_sys edge %0d, %0.1f ns)", message, test_name, sys_cycle, $realtime);
    $finish;
  endtask

  function automatic int load_count(input logic [31:0] first);
    if ($isunknown(first)) return 0;
    return int'(first);
  endfunction

  initial begin
    string folder;
    hit_data = '0;
    hit_valid = '0;
    trig_accept = 1'b0;
    time_sync = 1'b0;
    rst_sys_n = 1'b0;
    rst_ro_n = 1'b0;
    hresetn = 1'b0;
    ro_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    hwrite = 1'b0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = '0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    foreach (write_count[c]) write_count[c] = 0;
    foreach (complete[i]) complete[i] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    sys_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    sys_high_ps = sys_period_ps / 2;
    sys_low_ps = sys_period_ps - sys_high_ps;

    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < STIM_WORDS; i++) stim[i] = 'x;
    trig[0] = 'x;
    ignore_list[0] = 'x;
    events[0] = 'x;
    hits[0] = 'x;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "trig.hex"}, trig);
    $readmemh({folder, "ignore.hex"}, ignore_list);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "hits.hex"}, hits);
    stim_count = load_count(stim[0]);
    trig_count = load_count(trig[0]) / 2;
    ignore_count = load_count(ignore_list[0]) / 2;
    event_count = load_count(events[0]) / EVENT_RECORD;
    hit_count = load_count(hits[0]);
    if (stim_count == 0) begin
      $display("BENCH FAIL no stimulus for test %s", test_name);
      $finish;
    end
    loaded = 1;
  end

  // clocks, each with a sample point just before its rising edge

  initial begin
    clk_sys = 1'b0;
    wait (loaded);
    sys_drive();
    #(10.0 - $realtime);
    forever begin
      clk_sys = 1'b1;
      sys_cycle = sys_cycle + 1;
      sys_posedge();
      #(sys_high_ps / 1000.0);
      clk_sys = 1'b0;
      sys_drive();
      #((sys_low_ps + stretch_ps - 300) / 1000.0);
      stretch_ps = 0;
      sys_sample();
      #0.3;
    end
  end

  initial begin
    clk_ro = 1'b0;
    wait (loaded);
    #(7.1 - $realtime);
    forever begin
      clk_ro = 1'b1;
      #8.0;
      clk_ro = 1'b0;
      ro_drive();
      #7.7;
      ro_sample();
      #0.3;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (loaded);
    #(3.3 - $realtime);
    forever begin
      hclk = 1'b1;
      ahb_edge();
      #20.0;
      hclk = 1'b0;
      ahb_drive();
      #19.7;
      ahb_sample();
      #0.3;
    end
  end

  // the longest run needs about 1.9 ms of clk_sys time
  initial begin
    #4.0e6;
    fail("watchdog: run longer than 4 ms");
  end

  // stimulus player

  function automatic int stim_edge(input int pos);
    return int'(stim[pos][23:0]);
  endfunction

  int fill_end = 0;
  int fill_base = 0;
  logic [7:0] fill_mask;
  logic [7:0] fill_rate;
  logic [7:0] fill_lag [8];
  logic [31:0] fill_state [8];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int measure_on = 0;
  longint measure_hits = 0;
  longint measure_cycles = 0;
  int print_latency = 0;

  task automatic apply_reset(input logic [2:0] pins, input int offset_ps, input int length_ps);
    fork
      begin
        #(offset_ps / 1000.0);
        if (pins[0]) rst_sys_n = 1'b0;
        if (pins[1]) rst_ro_n = 1'b0;
        if (pins[2]) hresetn = 1'b0;
        #(length_ps / 1000.0);
        if (pins[0]) rst_sys_n = 1'b1;
        if (pins[1]) rst_ro_n = 1'b1;
        if (pins[2]) hresetn = 1'b1;
      end
    join_none
  endtask

  task automatic sys_drive();
    int edge_index;
    int op;
    edge_index = sys_cycle + 1;
    hit_valid = '0;
    time_sync = 1'b0;
    trig_accept = 1'b0;

    while (stim_pos < stim_count + 1 && stim_edge(stim_pos) <= edge_index) begin
      op = int'(stim[stim_pos][31:24]);
      if (stim_edge(stim_pos) < edge_index) fail("stimulus out of order");
      if (op >= 8'h10 && op < 8'h18) begin
        hit_data[32*(op-8'h10) +: 32] = stim[stim_pos+1];
        hit_valid[op-8'h10] = 1'b1;
        stim_pos += 2;
      end else begin
        case (op)
          OP_SYNC: begin
            time_sync = 1'b1;
            stim_pos += 1;
          end
          OP_ACCEPT: begin
            trig_accept = 1'b1;
            stim_pos += 1;
          end
          OP_FILL: begin
            fill_end = edge_index + int'(stim[stim_pos+1][31:16]);
            fill_base = sync_edge_next;
            fill_mask = stim[stim_pos+1][15:8];
            fill_rate = stim[stim_pos+1][7:0];
            for (int c = 0; c < 8; c++) begin
              fill_state[c] = stim[stim_pos+2] + (c + 1) * 32'h9E3779B9;
              if (fill_state[c] == 0) fill_state[c] = 1;
              fill_lag[c] = (c < 4) ? stim[stim_pos+3][8*c +: 8] : stim[stim_pos+4][8*(c-4) +: 8];
            end
            stim_pos += 5;
          end
          OP_RESET: begin
            apply_reset(stim[stim_pos+1][2:0], int'(stim[stim_pos+2]), int'(stim[stim_pos+3]));
            stim_pos += 4;
          end
          OP_READY: begin
            ro_mode = int'(stim[stim_pos+1][31:24]);
            ro_probability = int'(stim[stim_pos+1][23:0]);
            stim_pos += 2;
          end
          OP_AHB: begin
            if (ahb_tail >= AHB_OPS) fail("AHB queue full");
            ahb_word[ahb_tail] = stim[stim_pos+1];
            ahb_data[ahb_tail] = stim[stim_pos+2];
            ahb_mask[ahb_tail] = stim[stim_pos+3];
            ahb_tail++;
            stim_pos += 4;
          end
          OP_PHASE: begin
            stretch_ps += int'(stim[stim_pos+1]);
            stim_pos += 2;
          end
          OP_IDLE_CHECK: begin
            if (ahb_busy()) fail("AHB transfers still running when the case needs them done");
            stim_pos += 1;
          end
          OP_MEASURE_START: begin
            measure_on = 1;
            stim_pos += 1;
          end
          OP_MEASURE_STOP: begin
            measure_on = 0;
            stim_pos += 1;
          end
          OP_PRINT_LATENCY: begin
            print_latency = int'(stim[stim_pos+1]);
            stim_pos += 2;
          end
          OP_TEST: begin
            if (test_mode && scan_en && !stim[stim_pos+1][1]) capture_requests++;
            test_mode = stim[stim_pos+1][0];
            scan_en = stim[stim_pos+1][1];
            stim_pos += 2;
          end
          OP_CAPTURE_CHECK: begin
            if (stream_moves != int'(stim[stim_pos+1]) || ro_valid !== 1'b1)
              fail($sformatf("readout moved %0d words on %0d capture requests, expected %0d", stream_moves,
                             capture_requests, stim[stim_pos+1]));
            stim_pos += 2;
          end
          OP_RATE_CHECK: begin
            rate_events += int'(stim[stim_pos+1]);
            stim_pos += 2;
          end
          OP_END: begin
            end_edge = edge_index;
            stim_pos += 1;
          end
          default: fail($sformatf("unknown stimulus op %02x", op));
        endcase
      end
    end

    if (edge_index < fill_end) begin
      for (int c = 0; c < 8; c++) begin
        if (fill_mask[c]) begin
          fill_state[c] = xorshift(fill_state[c]);
          if (fill_rate == 8'hFF || fill_state[c][23:16] < fill_rate) begin
            hit_data[32*c +: 32] = {fill_state[c][8:3],
                                    17'((edge_index - fill_base - int'(fill_lag[c])) & (COARSE_MOD - 1)),
                                    fill_state[c][2:0], fill_state[c][14:9]};
            hit_valid[c] = 1'b1;
          end
        end
      end
    end

    if (time_sync) sync_edge_next = edge_index;
    if (end_edge >= 0 && edge_index == end_edge) finish_run();
  endtask

  task automatic sys_posedge();
    if (!rst_sys_n) sys_release_edges = 0;
    else if (sys_release_edges < 1000000) sys_release_edges++;
    if (sys_release_edges < 3) foreach (write_count[c]) write_count[c] = 0;
    if (time_sync) sync_edge = sys_cycle;
  endtask

  // clk_sys outputs

  int trig_pos = 1;
  int words_checked = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;

  function automatic bit ignored(input int edge_index);
    for (int i = 0; i < ignore_count; i++) begin
      if (edge_index >= int'(ignore_list[1 + 2*i]) && edge_index <= int'(ignore_list[2 + 2*i])) return 1;
    end
    return 0;
  endfunction

  task automatic sys_sample();
    logic [7:0] ready_expected;
    int latency;
    int admit_offset;

    // scan_out is tied low in the RTL and carries the chain tails once the chains are stitched, so in
    // functional mode it need only be known
    if ($isunknown(scan_out)) fail("scan_out unknown");
    ready_expected = (rst_sys_n && sys_release_edges >= 3) ? 8'hFF : 8'h00;
    if (hit_ready !== ready_expected)
      fail($sformatf("hit_ready %02x, expected %02x", hit_ready, ready_expected));
    for (int c = 0; c < 8; c++) begin
      if (hit_valid[c] && hit_ready[c]) write_count[c]++;
    end
    if (measure_on) begin
      measure_cycles++;
      measure_hits += $countones(hit_valid & hit_ready);
    end

    while (trig_pos < 2 * trig_count + 1 && int'(trig[trig_pos]) < sys_cycle) begin
      if (!ignored(int'(trig[trig_pos])))
        fail($sformatf("trigger word %08x due at edge %0d never came", trig[trig_pos+1], trig[trig_pos]));
      trig_pos += 2;
    end
    if (trig_valid === 1'bx || $isunknown(trig_word) && trig_valid) fail("trigger output unknown");
    if (trig_valid) begin
      admit_offset = int'(admit_offset_written);
      latency = (sys_cycle - sync_edge - int'(trig_word[31:15]) - admit_offset) & (COARSE_MOD - 1);
      if (ignored(sys_cycle)) begin
        if (trig_pos < 2 * trig_count + 1 && int'(trig[trig_pos]) == sys_cycle) trig_pos += 2;
      end else begin
        if (!(trig_pos < 2 * trig_count + 1 && int'(trig[trig_pos]) == sys_cycle && trig[trig_pos+1] == trig_word))
          fail($sformatf("trigger word %08x not expected (next expected %08x at edge %0d)", trig_word,
                         trig[trig_pos+1], trig[trig_pos]));
        trig_pos += 2;
        words_checked++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (print_latency != 0)
          $display("word %08x slice %0d latency %0d", trig_word, trig_word[31:15], latency);
        if (latency != LATENCY) fail($sformatf("trigger latency %0d", latency));
      end
    end
  endtask

  // readout link

  int ro_mode = READY_LOW;
  int ro_probability = 0;
  logic [31:0] ro_random = 32'h1234_5678;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data;
  logic previous_last;
  bit ro_reset_seen = 0;
  logic [31:0] idle_data = '0;
  logic idle_last = 1'b0;
  int capture_requests = 0;
  int stream_moves = 0;

  always @(negedge rst_ro_n or negedge rst_sys_n) ro_reset_seen = 1;

  task automatic ro_drive();
    ro_random = xorshift(ro_random);
    case (ro_mode)
      READY_HIGH: ro_ready = 1'b1;
      READY_RANDOM: ro_ready = int'(ro_random[7:0]) < ro_probability;
      default: ro_ready = 1'b0;
    endcase
  endtask

  task automatic ro_sample();
    if ((!rst_ro_n || !rst_sys_n) && ro_valid !== 1'b0) fail("ro_valid high while the readout is in reset");
    if (previous_valid && !previous_ready && !ro_reset_seen) begin
      if (ro_valid !== 1'b1 || ro_data !== previous_data || ro_last !== previous_last)
        fail("readout word changed while ro_ready was low");
    end
    if (ro_valid === 1'bx) fail("ro_valid unknown");

    // idle link shows the last word, or zero after a reset
    if (!rst_ro_n || !rst_sys_n) begin
      idle_data = '0;
      idle_last = 1'b0;
    end
    if (ro_valid === 1'b0 && (ro_data !== idle_data || ro_last !== idle_last))
      fail($sformatf("ro_data %08x ro_last %0d while ro_valid is low, expected %08x %0d", ro_data, ro_last,
                     idle_data, idle_last));

    // the bench clock keeps running in test mode, so a word moves only on a capture pulse
    if (test_mode) begin
      if (ro_valid !== previous_valid || ro_data !== previous_data || ro_last !== previous_last) begin
        if (capture_requests == 0) fail("readout moved in test mode with no capture request");
        stream_moves++;
      end
    end else if (ro_valid && ro_ready) begin
      if ($isunknown(ro_data) || $isunknown(ro_last)) fail("readout word unknown");
      receive(ro_data, ro_last);
      rate_word(ro_data);
      idle_data = ro_data;
      idle_last = ro_last;
    end
    previous_valid = ro_valid;
    previous_ready = ro_ready;
    previous_data = ro_data;
    previous_last = ro_last;
    ro_reset_seen = 0;
    ro_cycle++;
  endtask

  // armed events must move one word per clk_ro cycle from the first column header to the trailer
  int rate_events = 0;
  int ro_cycle = 0;
  int rate_first = -1;
  int rate_words = 0;

  task automatic rate_word(input logic [31:0] word);
    if (rate_events == 0) return;
    if (word[31:30] == 2'b10) rate_first = -1;
    if (word[31:30] == 2'b11 && word[29:27] == 3'd0) begin
      rate_first = ro_cycle;
      rate_words = 0;
    end
    if (rate_first < 0) return;
    rate_words++;
    if (word[31:30] == 2'b01) begin
      if (ro_cycle - rate_first + 1 != rate_words)
        fail($sformatf("trailer %08x: %0d words from the first column header took %0d clk_ro cycles", word,
                       rate_words, ro_cycle - rate_first + 1));
      $display("event %03x streamed %0d words in %0d clk_ro cycles", word[9:0], rate_words,
               ro_cycle - rate_first + 1);
      rate_first = -1;
      rate_events--;
    end
  endtask

  int cursor = 0;
  int current = -1;
  int column = -1;
  int hit_pos = 0;
  int hits_sent = 0;
  int header_write_count [8];
  bit column_overrun [8];
  bit column_missing [8];
  bit complete [0:EVENT_WORDS/EVENT_RECORD];
  int events_complete = 0;
  int overrun_columns = 0;
  int lost_columns = 0;

  function automatic logic [31:0] event_word(input int index, input int field);
    return events[1 + index * EVENT_RECORD + field];
  endfunction

  // the lost flag is left free after an accept that met the start of a readout reset
  function automatic bit header_matches(input int index, input logic [31:0] word);
    logic [31:0] free;
    free = event_word(index, 0)[2] ? 32'h2000_0000 : 32'h0;
    return ((event_word(index, 1) ^ word) & ~free) == 0;
  endfunction

  function automatic int event_status(input int index);
    return int'(event_word(index, 0) & 3);
  endfunction

  function automatic bit column_lossy(input int index, input int c);
    return event_word(index, 0)[8 + c];
  endfunction

  function automatic int column_upper(input int index, input int c);
    return int'(event_word(index, 2 + c));
  endfunction

  function automatic int column_first(input int index, input int c);
    return int'(event_word(index, 10 + c));
  endfunction

  function automatic int column_count(input int index, input int c);
    return int'(event_word(index, 18 + c));
  endfunction

  function automatic logic [31:0] column_hit(input int index, input int c, input int position);
    int base;
    base = int'(event_word(index, 26));
    for (int i = 0; i < c; i++) base += column_count(index, i);
    if (base + position >= hit_count) return 32'hFFFF_FFFF;
    return hits[1 + base + position];
  endfunction

  task automatic skip_hit(input int c, input int position);
    int index;
    index = column_first(current, c) + position;
    if (!column_lossy(current, c))
      fail($sformatf("event %0d column %0d: hit %08x missing", event_word(current, 27), c,
                     column_hit(current, c, position)));
    if (index >= write_count[c] - LIVE_MARGIN)
      fail($sformatf("event %0d column %0d: live hit %08x was not sent", event_word(current, 27), c,
                     column_hit(current, c, position)));
    column_missing[c] = 1;
  endtask

  task automatic close_column();
    if (column < 0) return;
    while (hit_pos < column_count(current, column)) begin
      skip_hit(column, hit_pos);
      hit_pos++;
    end
  endtask

  task automatic receive(input logic [31:0] word, input logic last);
    logic [1:0] tag;
    logic [7:0] lost_mask;
    int c;
    int next;
    tag = word[31:30];
    link_history[link_words % 8] = word;
    link_words++;
    if (last !== (tag == 2'b01)) fail($sformatf("ro_last %0d on word %08x", last, word));

    if (tag == 2'b10) begin
      if (current >= 0 && event_status(current) == REQUIRED)
        fail($sformatf("event %0d cut short", event_word(current, 27)));
      next = cursor;
      while (next < event_count && !header_matches(next, word)) begin
        if (event_status(next) == REQUIRED)
          fail($sformatf("event %0d missing, got header %08x", event_word(next, 27), word));
        next++;
      end
      if (next >= event_count) fail($sformatf("event header %08x not expected", word));
      current = next;
      cursor = next + 1;
      column = -1;
      hits_sent = 0;
      for (int i = 0; i < 8; i++) begin
        header_write_count[i] = write_count[i];
        column_overrun[i] = 0;
        column_missing[i] = 0;
      end
      return;
    end

    if (current < 0) fail($sformatf("readout word %08x outside an event", word));

    if (tag == 2'b11) begin
      c = int'(word[29:27]);
      close_column();
      if (c != column + 1) fail($sformatf("column header %08x out of order", word));
      column = c;
      hit_pos = 0;
      column_overrun[c] = word[26];
      if (word[25:10] != 0) fail($sformatf("column header %08x has unused bits set", word));
      if (!word[26] && int'(word[9:0]) != column_count(current, c))
        fail($sformatf("event %0d column %0d: count %0d, expected %0d", event_word(current, 27), c,
                       word[9:0], column_count(current, c)));
      if (word[26] && (!column_lossy(current, c) || int'(word[9:0]) > column_count(current, c)))
        fail($sformatf("event %0d column %0d: overrun not expected (%08x)", event_word(current, 27), c, word));
      if (!word[26] && column_upper(current, c) + OVERRUN_MARGIN < header_write_count[c])
        fail($sformatf("event %0d column %0d: window overwritten but no overrun flag", event_word(current, 27), c));
      if (word[26]) overrun_columns++;
      return;
    end

    if (tag == 2'b00) begin
      if (column < 0) fail($sformatf("hit %08x before the first column header", word));
      next = hit_pos;
      while (next < column_count(current, column) && column_hit(current, column, next) != word) next++;
      if (next >= column_count(current, column))
        fail($sformatf("event %0d column %0d: hit %08x not in the window", event_word(current, 27), column, word));
      while (hit_pos < next) begin
        skip_hit(column, hit_pos);
        hit_pos++;
      end
      hit_pos++;
      hits_sent++;
      return;
    end

    close_column();
    if (column != 7) fail($sformatf("trailer %08x after column %0d", word, column));
    lost_mask = '0;
    for (int i = 0; i < 8; i++) lost_mask[i] = column_overrun[i] | column_missing[i];
    if (word[29:22] != lost_mask)
      fail($sformatf("event %0d trailer %08x: lost mask, expected %02x", event_word(current, 27), word, lost_mask));
    if (int'(word[21:10]) != hits_sent)
      fail($sformatf("event %0d trailer %08x: hit count, sent %0d", event_word(current, 27), word, hits_sent));
    if (word[9:0] != event_word(current, 27)[9:0])
      fail($sformatf("event %0d trailer %08x: event number", event_word(current, 27), word));
    if (event_status(current) == NEVER_COMPLETE)
      fail($sformatf("event %0d completed after a reset ended it", event_word(current, 27)));
    lost_columns += $countones(lost_mask);
    complete[current] = 1;
    events_complete++;
    current = -1;
  endtask

  // AHB-Lite master, transfers back to back

  logic [31:0] ahb_word [0:AHB_OPS-1];
  logic [31:0] ahb_data [0:AHB_OPS-1];
  logic [31:0] ahb_mask [0:AHB_OPS-1];
  int ahb_head = 0;
  int ahb_tail = 0;
  int address_op = -1;
  int data_op = -1;
  int data_waits = 0;
  logic [7:0] admit_offset_written = 8'd0;

  function automatic bit ahb_busy();
    return address_op >= 0 || data_op >= 0 || ahb_head < ahb_tail;
  endfunction

  // an OKAY read of this slave, the only phase in which hrdata may be non-zero
  function automatic bit read_phase(input int op);
    if (op < 0) return 0;
    return !ahb_word[op][12] && ahb_word[op][17] && !(ahb_word[op][31:24] & (AHB_OTHER | AHB_EXPECT_ERROR));
  endfunction

  function automatic string ahb_name(input int op);
    return $sformatf("%s %03x", ahb_word[op][12] ? "write" : "read", ahb_word[op][11:0]);
  endfunction

  // hrdata may move only just after an hclk edge while a read of this slave is in its data phase
  realtime hclk_rise = 0.0;
  bit read_data_phase = 0;

  task automatic ahb_edge();
    hclk_rise = $realtime;
    read_data_phase = hresetn && read_phase(data_op);
  endtask

  always @(hrdata) begin
    if (hresetn && read_data_phase && $realtime - hclk_rise > HRDATA_SETTLE_NS)
      fail($sformatf("hrdata changed to %08x %0.1f ns after the hclk edge in the data phase of %s", hrdata,
                     $realtime - hclk_rise, ahb_name(data_op)));
  end

  task automatic ahb_sample();
    logic [7:0] flags;
    if (!hresetn) begin
      if (address_op >= 0 && !ahb_word[address_op][24+3]) fail({"AHB reset cut ", ahb_name(address_op)});
      if (data_op >= 0 && !ahb_word[data_op][24+3]) fail({"AHB reset cut ", ahb_name(data_op)});
      address_op = -1;
      data_op = -1;
      admit_offset_written = 8'd0;
      return;
    end
    if (hreadyout === 1'bx || hresp === 1'bx) fail("AHB response unknown");
    if (!read_phase(data_op) && hrdata !== 32'h0) fail($sformatf("hrdata %08x outside a read data phase", hrdata));

    if (data_op >= 0 && ahb_word[data_op][24+4]) begin
      if (!hreadyout || hresp) fail({"response during the data phase of another slave's ", ahb_name(data_op)});
      if (other_ready) data_op = -1;
      else data_waits++;
    end else if (data_op >= 0) begin
      flags = ahb_word[data_op][31:24];
      if (!hreadyout) begin
        data_waits++;
        if (flags & AHB_EXPECT_ERROR) begin
          if (!hresp || data_waits != 1) fail({"no two-cycle ERROR response on ", ahb_name(data_op)});
        end else begin
          if (hresp) fail({"ERROR response on ", ahb_name(data_op)});
          if (!(flags & AHB_MAY_WAIT)) fail({"wait state on ", ahb_name(data_op)});
          if (data_waits > MAX_WAITS) fail({"more than 16 wait states on ", ahb_name(data_op)});
        end
      end else begin
        if (flags & AHB_EXPECT_ERROR) begin
          if (!hresp || data_waits != 1) fail({"no two-cycle ERROR response on ", ahb_name(data_op)});
        end else begin
          if (hresp) fail({"ERROR response on ", ahb_name(data_op)});
          if (!ahb_word[data_op][12] && (flags & AHB_CHECK_DATA)) begin
            if ($isunknown(hrdata) || ((hrdata ^ ahb_data[data_op]) & ahb_mask[data_op]) != 0)
              fail($sformatf("%s returned %08x, expected %08x", ahb_name(data_op), hrdata, ahb_data[data_op]));
          end
          if (ahb_word[data_op][12] && ahb_word[data_op][11:0] == 12'h00C && ahb_word[data_op][15:13] == 3'd2
              && ahb_word[data_op][17:16] >= 2)
            admit_offset_written = ahb_data[data_op][7:0];
        end
        data_op = -1;
      end
    end else if (!hreadyout || hresp) begin
      fail("AHB response not OKAY with no transfer in its data phase");
    end

    if (hready) begin
      if (address_op >= 0) begin
        data_op = address_op;
        data_waits = 0;
        address_op = -1;
      end
    end
  endtask

  task automatic ahb_drive();
    if (!hresetn) begin
      hsel = 1'b0;
      htrans = 2'b00;
      other_phase = 1'b0;
      return;
    end
    other_phase = data_op >= 0 && ahb_word[data_op][24+4];
    other_ready = !other_phase || data_waits >= int'(ahb_data[data_op]);
    if (other_phase) hwdata = ahb_mask[data_op];
    else if (data_op >= 0 && ahb_word[data_op][12]) hwdata = ahb_data[data_op];
    if (address_op < 0 && ahb_head < ahb_tail) begin
      address_op = ahb_head;
      ahb_head++;
      hsel = !ahb_word[address_op][24+4];
      haddr = ahb_word[address_op][11:0];
      hwrite = ahb_word[address_op][12];
      hsize = ahb_word[address_op][15:13];
      htrans = ahb_word[address_op][17:16];
    end else if (address_op < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
    end
  endtask

  // end of run

  task automatic finish_run();
    while (trig_pos < 2 * trig_count + 1) begin
      if (!ignored(int'(trig[trig_pos])))
        fail($sformatf("trigger word %08x due at edge %0d never came", trig[trig_pos+1], trig[trig_pos]));
      trig_pos += 2;
    end
    for (int i = 0; i < event_count; i++) begin
      if (event_status(i) == REQUIRED && !complete[i])
        fail($sformatf("event %0d (record %0d) never completed", event_word(i, 27), i));
    end
    if (ahb_busy()) fail("AHB transfers still running at the end");
    if (rate_events > 0) fail($sformatf("%0d events armed for the readout rate never streamed", rate_events));

    if (measure_cycles > 0)
      $display("FIGURE hits_per_cycle %0.3f", real'(measure_hits) / real'(measure_cycles));
    if (words_checked > 0) begin
      $display("FIGURE trigger_latency_min %0d", latency_min);
      $display("FIGURE trigger_latency_max %0d", latency_max);
    end
    $display("words %0d, events %0d of %0d, overrun columns %0d, lost columns %0d", words_checked,
             events_complete, event_count, overrun_columns, lost_columns);
    if (failed) return;
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
