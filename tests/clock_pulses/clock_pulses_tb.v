`timescale 1ns/1ps

module clock_pulses_tb;

  parameter PERIOD_PS = 13333;
  parameter SEED = 1;
  parameter TRIALS = 200;

  localparam real PERIOD = PERIOD_PS / 1000.0;
  localparam real FUNC_HIGH = (PERIOD_PS / 2) / 1000.0;
  localparam real FUNC_LOW = (PERIOD_PS - PERIOD_PS / 2) / 1000.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SCAN_HALF = 20.0;
  localparam real MIN_SHARE = 0.45;
  localparam real TOLERANCE = 0.002;
  localparam real RESET_LENGTH = 160.0;

  // pin states as {test_mode, scan_en}
  localparam [1:0] FUNC = 2'b00;
  localparam [1:0] FUNC_SCAN_EN = 2'b01;
  localparam [1:0] CAPTURE = 2'b10;
  localparam [1:0] SHIFT = 2'b11;

  // transitions, one table row each
  localparam integer MOVES = 12;
  localparam integer ENTER = 0;
  localparam integer UNLOAD = 1;
  localparam integer REQUEST = 2;
  localparam integer EXIT_CAPTURE = 3;
  localparam integer EXIT_SHIFT = 4;
  localparam integer FUNC_SCAN_EN_FALLS = 5;
  localparam integer FUNC_SCAN_EN_RISES = 6;
  localparam integer LATE_TEST_MODE = 7;
  localparam integer BOTH_RISE = 8;
  localparam integer BOTH_FALL = 9;
  localparam integer CROSS_ENTER = 10;
  localparam integer CROSS_EXIT = 11;

  function [3:0] move_pins;
    input integer move;
    begin
      case (move)
        ENTER:              move_pins = {FUNC, CAPTURE};
        UNLOAD:             move_pins = {CAPTURE, SHIFT};
        REQUEST:            move_pins = {SHIFT, CAPTURE};
        EXIT_CAPTURE:       move_pins = {CAPTURE, FUNC};
        EXIT_SHIFT:         move_pins = {SHIFT, FUNC_SCAN_EN};
        FUNC_SCAN_EN_FALLS: move_pins = {FUNC_SCAN_EN, FUNC};
        FUNC_SCAN_EN_RISES: move_pins = {FUNC, FUNC_SCAN_EN};
        LATE_TEST_MODE:     move_pins = {FUNC_SCAN_EN, SHIFT};
        BOTH_RISE:          move_pins = {FUNC, SHIFT};
        BOTH_FALL:          move_pins = {SHIFT, FUNC};
        CROSS_ENTER:        move_pins = {FUNC_SCAN_EN, CAPTURE};
        default:            move_pins = {CAPTURE, FUNC_SCAN_EN};
      endcase
    end
  endfunction

  function [8*48-1:0] move_label;
    input integer move;
    begin
      case (move)
        ENTER:              move_label = "func to capture, test_mode rises";
        UNLOAD:             move_label = "capture to shift, scan_en rises";
        REQUEST:            move_label = "shift to capture, scan_en falls";
        EXIT_CAPTURE:       move_label = "capture to func, test_mode falls";
        EXIT_SHIFT:         move_label = "shift to func, test_mode falls";
        FUNC_SCAN_EN_FALLS: move_label = "func, scan_en falls";
        FUNC_SCAN_EN_RISES: move_label = "func, scan_en rises";
        LATE_TEST_MODE:     move_label = "func to shift, test_mode rises (D13)";
        BOTH_RISE:          move_label = "func to shift, both pins rise";
        BOTH_FALL:          move_label = "shift to func, both pins fall";
        CROSS_ENTER:        move_label = "func to capture, test_mode up, scan_en down";
        default:            move_label = "capture to func, test_mode down, scan_en up";
      endcase
    end
  endfunction

  reg  clk = 1'b0;
  reg  rst_n = 1'b0;
  reg  scan_clk = 1'b0;
  reg  scan_en = 1'b0;
  reg  test_mode = 1'b0;
  wire clk_root;

`ifdef FINAL_NETLIST
  final_root #(
    .PERIOD_PS (PERIOD_PS)
  ) dut (
`else
  ctu_clock_ctrl dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_root  (clk_root)
  );

  integer seed;

  function real uniform;
    input real low;
    input real high;
    begin
      uniform = low + (high - low) * (($random(seed) & 32'h7fffffff) / 2147483648.0);
    end
  endfunction

  function integer pick;
    input integer count;
    begin
      pick = ($random(seed) & 32'h7fffffff) % count;
    end
  endfunction

  // functional clock, free running
  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #(FUNC_HIGH);
      clk = 1'b0;
      #(FUNC_LOW);
    end
  end

  // scan clock, started after a delay and stopped at the end of a low phase
  reg     scan_wanted = 1'b0;
  real    scan_delay = 0.0;
  integer scan_epoch = 0;
  integer generator_epoch;

  initial begin
    forever begin
      wait (scan_wanted);
      generator_epoch = scan_epoch;
      #(scan_delay);
      while (scan_wanted && generator_epoch == scan_epoch) begin
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
        #(SCAN_HALF);
      end
    end
  end

  task scan_start;
    input real delay;
    begin
      scan_delay = delay;
      scan_epoch = scan_epoch + 1;
      scan_wanted = 1'b1;
    end
  endtask

  // errors, charged to the transition last applied
  integer errors = 0;
  integer current_move = -1;
  integer move_errors [0:MOVES-1];
  integer trials [0:MOVES-1];
  real    min_high [0:MOVES-1];
  real    min_low [0:MOVES-1];
  integer request_min [0:MOVES-1];
  integer request_max [0:MOVES-1];
  integer index;

  initial begin
    for (index = 0; index < MOVES; index = index + 1) begin
      move_errors[index] = 0;
      trials[index] = 0;
      min_high[index] = 1.0e9;
      min_low[index] = 1.0e9;
      request_min[index] = 1000;
      request_max[index] = -1;
    end
  end

  task fail;
    input [8*64-1:0] message;
    begin
      errors = errors + 1;
      if (current_move >= 0) begin
        move_errors[current_move] = move_errors[current_move] + 1;
      end
      if (errors <= 12) begin
        if (current_move >= 0) begin
          $display("error at %0.3f ns after %0s: %0s", $realtime, move_label(current_move), message);
        end else begin
          $display("error at %0.3f ns before the first transition: %0s", $realtime, message);
        end
      end
    end
  endtask

  // edge times of the two clocks, to tell which one drove a root edge
  real    last_clk_edge = -1.0;
  real    last_scan_edge = -1.0;
  integer scan_rises = 0;

  always @(clk) begin
    last_clk_edge = $realtime;
  end

  always @(scan_clk) begin
    last_scan_edge = $realtime;
    if (scan_clk === 1'b1) scan_rises = scan_rises + 1;
  end

  // root phases
  localparam integer FROM_FUNC = 0;
  localparam integer FROM_SCAN = 1;
  localparam integer FROM_SELECT = 2;

  reg     monitor_on = 1'b0;
  real    last_edge = -1.0;
  integer last_source = FROM_SELECT;
  integer source;
  integer producer;
  integer root_rises = 0;
  real    width;
  real    producer_period;
  real    share;

  // a phase belongs to the clock whose edge started it, or to the clock whose edge ended it when a select
  // change started it. a phase between two select changes is held to the scan_clk limit
  always @(clk_root) begin
    if (monitor_on) begin
      if (clk_root !== 1'b0 && clk_root !== 1'b1) begin
        fail("root clock unknown");
        last_edge = -1.0;
      end else begin
        if (clk_root) root_rises = root_rises + 1;
        if (last_clk_edge == $realtime) source = FROM_FUNC;
        else if (last_scan_edge == $realtime) source = FROM_SCAN;
        else source = FROM_SELECT;
        if (last_edge >= 0.0) begin
          if (last_source != FROM_SELECT) producer = last_source;
          else if (source != FROM_SELECT) producer = source;
          else producer = FROM_SCAN;
          producer_period = (producer == FROM_FUNC) ? PERIOD : SCAN_PERIOD;
          width = $realtime - last_edge;
          share = width / producer_period;
          if (current_move >= 0) begin
            if (!clk_root && share < min_high[current_move]) min_high[current_move] = share;
            if (clk_root && share < min_low[current_move]) min_low[current_move] = share;
          end
          if (width < MIN_SHARE * producer_period - TOLERANCE) begin
            if (clk_root) fail("low phase under 45% of the period");
            else fail("high phase under 45% of the period");
          end
        end
        last_edge = $realtime;
        last_source = source;
      end
    end
  end

  // pulses per capture request
  reg     request_open = 1'b0;
  integer request_pulses = 0;
  real    request_first;
  real    request_second;

  always @(posedge clk_root) begin
    if (request_open) begin
      request_pulses = request_pulses + 1;
      if (request_pulses == 1) request_first = $realtime;
      if (request_pulses == 2) request_second = $realtime;
    end
  end

  // next change point, inside a scan_clk low phase when scan_clk runs
  task change_point;
    begin
      if (scan_wanted) begin
        @(negedge scan_clk);
        #(uniform(0.5, SCAN_HALF - 1.5));
      end else begin
        #(uniform(0.0, 2.0 * PERIOD));
      end
    end
  endtask

  task functional_check;
    input integer count;
    integer before;
    begin
      @(negedge clk);
      before = root_rises;
      repeat (count) @(negedge clk);
      if (root_rises - before != count) begin
        $display("func gave %0d root pulses for %0d clock pulses", root_rises - before, count);
        fail("functional clock does not reach the root");
      end
    end
  endtask

  // after test_mode falls the bench follows the exit step of the test sequence (three periods, then a reset
  // pulse), which the controller takes because its reset is masked only in test mode
  task func_dwell;
    input integer move;
    begin
      if (scan_wanted && pick(2)) scan_wanted = 1'b0;
      if (move == EXIT_CAPTURE || move == EXIT_SHIFT || move == BOTH_FALL || move == CROSS_EXIT) begin
        #(3.0 * PERIOD + uniform(0.0, PERIOD));
        rst_n = 1'b0;
        #(RESET_LENGTH + uniform(0.0, SCAN_PERIOD));
        rst_n = 1'b1;
      end
      #(uniform(PERIOD, 3.0 * PERIOD));
      if (!scan_wanted && pick(2)) scan_start(uniform(0.0, SCAN_PERIOD));
      functional_check(4 + pick(5));
      change_point;
    end
  endtask

  // scan_clk stays low for six periods after the change, then may give one hclk capture pulse
  task capture_dwell;
    input integer move;
    integer quiet_from;
    begin
      scan_wanted = 1'b0;
      #(6.0 * PERIOD);
      quiet_from = root_rises;
      if (pick(2)) begin
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
      end
      #(uniform(1.0, 2.0 * PERIOD));
      if (move == REQUEST) begin
        request_open = 1'b0;
        if (request_pulses < request_min[move]) request_min[move] = request_pulses;
        if (request_pulses > request_max[move]) request_max[move] = request_pulses;
        if (request_pulses != 2) begin
          $display("capture request gave %0d pulses", request_pulses);
          fail("capture request without exactly two pulses");
        end else if (request_second - request_first < PERIOD - TOLERANCE
                     || request_second - request_first > PERIOD + TOLERANCE) begin
          fail("capture pulses not one period apart");
        end
      end else if (root_rises != quiet_from) begin
        fail("root pulses in capture without a request");
      end
    end
  endtask

  // the first scan_clk edge comes 40 ns after scan_en rises, and four functional periods after test_mode rises,
  // as in the shift and enter steps of the test sequence
  task shift_dwell;
    input integer move;
    real    settle;
    integer root_before;
    integer scan_before;
    begin
      scan_wanted = 1'b0;
      if (move == UNLOAD || 4.0 * PERIOD < SCAN_PERIOD) settle = SCAN_PERIOD;
      else settle = 4.0 * PERIOD;
      scan_start(settle + uniform(1.0, SCAN_PERIOD));
      #(settle);
      root_before = root_rises;
      scan_before = scan_rises;
      repeat (2 + pick(5)) @(posedge scan_clk);
      change_point;
      if (root_rises - root_before != scan_rises - scan_before) begin
        $display("shift gave %0d root pulses for %0d scan_clk pulses",
                 root_rises - root_before, scan_rises - scan_before);
        fail("root pulses differ from scan_clk pulses in shift");
      end
    end
  endtask

  reg [1:0] state = FUNC;

  task apply;
    input integer move;
    reg [1:0] target;
    begin
      target = move_pins(move);
      current_move = move;
      trials[move] = trials[move] + 1;
      if (scan_clk !== 1'b0) fail("bench changed a test pin while scan_clk was high");
      if (move == REQUEST) begin
        request_pulses = 0;
        request_open = 1'b1;
      end

      // half the two-pin changes come with up to 1 ns of skew, in either order
      if (target[1] != test_mode && target[0] != scan_en && pick(2)) begin
        if (pick(2)) begin
          test_mode = target[1];
          #(uniform(0.001, 1.0));
        end else begin
          scan_en = target[0];
          #(uniform(0.001, 1.0));
        end
        if (scan_clk !== 1'b0) fail("bench changed a test pin while scan_clk was high");
      end
      test_mode = target[1];
      scan_en = target[0];
      state = target;
      case (target)
        CAPTURE: capture_dwell(move);
        SHIFT:   shift_dwell(move);
        default: func_dwell(move);
      endcase
    end
  endtask

  // random walk over the four pin states, half the steps taking the least used way out
  integer candidates [0:2];
  integer found;
  integer least;
  integer move;
  integer fewest;

  task choose;
    begin
      found = 0;
      least = -1;
      for (index = 0; index < MOVES; index = index + 1) begin
        if (move_pins(index) >> 2 == state) begin
          candidates[found] = index;
          found = found + 1;
          if (least < 0 || trials[index] < trials[least]) least = index;
        end
      end
      if (pick(2)) move = candidates[pick(3)];
      else move = least;
    end
  endtask

  task least_trials;
    begin
      fewest = trials[0];
      for (index = 1; index < MOVES; index = index + 1) begin
        if (trials[index] < fewest) fewest = trials[index];
      end
    end
  endtask

  // report
  integer        steps = 0;
  reg [8*8-1:0]  domain;
  reg [8*12-1:0] high_text;
  reg [8*12-1:0] low_text;
  reg [8*12-1:0] pulse_text;
  integer        failed_rows;
  reg            row_failed;

  task report;
    begin
      if (PERIOD_PS == 13333) domain = "clk_sys";
      else if (PERIOD_PS == 16000) domain = "clk_ro";
      else domain = "clock";
      failed_rows = 0;
      $display("%-8s %-10s %-44s %6s %8s %8s %7s  %s",
               "domain", "period", "transition", "trials", "min high", "min low", "pulses", "result");
      for (index = 0; index < MOVES; index = index + 1) begin
        if (min_high[index] < 1.0e8) $sformat(high_text, "%0.3f", min_high[index]);
        else high_text = "none";
        if (min_low[index] < 1.0e8) $sformat(low_text, "%0.3f", min_low[index]);
        else low_text = "none";
        if (index != REQUEST) pulse_text = "-";
        else if (request_min[index] == request_max[index]) $sformat(pulse_text, "%0d", request_min[index]);
        else $sformat(pulse_text, "%0d to %0d", request_min[index], request_max[index]);
        // a row without trials or without a measured phase did not run
        row_failed = move_errors[index] != 0 || trials[index] < TRIALS
                     || min_high[index] > 1.0e8 || min_low[index] > 1.0e8;
        if (row_failed) failed_rows = failed_rows + 1;
        $display("%-8s %-10s %-44s %6d %8s %8s %7s  %s",
                 domain, $sformatf("%0.3f ns", PERIOD), move_label(index), trials[index],
                 high_text, low_text, pulse_text, row_failed ? "FAIL" : "pass");
      end
      $display("%0d transitions, %0d root pulses, %0d errors, seed %0d", steps, root_rises, errors, SEED);
      if (errors == 0 && failed_rows == 0) $display("CLOCK PULSES PASS");
      else $display("CLOCK PULSES FAIL");
    end
  endtask

  // a hung walk ends as a failure
  initial begin
    #(MOVES * TRIALS * 4000.0 + 20000.0);
    fail("simulation time limit reached");
    report;
    $finish;
  end

  initial begin
    seed = SEED;
    #(RESET_LENGTH + uniform(0.0, PERIOD));
    rst_n = 1'b1;
    #(3.0 * PERIOD);
    monitor_on = 1'b1;
    functional_check(10);
    change_point;

    least_trials;
    while (fewest < TRIALS) begin
      choose;
      apply(move);
      steps = steps + 1;
      least_trials;
    end

    report;
    $finish;
  end

endmodule
