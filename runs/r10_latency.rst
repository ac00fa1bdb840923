Trigger latency and clock controller pulses of run r10
======================================================

The trigger latency of run r10 comes from its sign-off run (RTL 16408fc, final layout ``7_eco`` at flow commit
5835b3d). The check ``bench`` runs tb/ctu_tb.sv on the RTL, and the check ``gatesim`` runs the same testbench on
the synthesized and the final netlist, each from four initial states (all ones and random seeds 1 to 3). Sign-off
reported ``bench_trigger_latency_min`` and ``bench_trigger_latency_max`` as 18, against the specification's limit
of at most 19 and constant.

Latency per run
---------------

The testbench measures every trigger word that it checks, as the clk_sys edge of ``trig_valid`` minus the
``time_sync`` edge, the reported slice and the admission offset D, modulo 2^17. This counts from the edge that
registers a zero-skew hit of the reported slice, and a word at any other latency than 18 fails the run. At the end
of each run the testbench prints ``FIGURE trigger_latency_min`` and ``FIGURE trigger_latency_max`` over the words
of that run and a line with the number of words checked. The runs clusters, skew, wrap and collision also print one
line per word. The per-run figures therefore exist, and no change to the testbench is needed for them. A run that
sends no trigger word prints no figure. These are reset_ro and stale, for which the reference model expects no
trigger word.

The testbench prints no conditions. They are decoded from each run's stimulus in tests/cases/, which has not
changed since 16408fc. Skew is the arrival edge of a hit (or of a fill column) minus the zero-skew edge of its
slice, over hits inside the allowance of 0 to 7 cycles. Hits outside it, late or early, are counted next to it. W
and the threshold are the values that the testbench's checked register reads expect during the run. The collision
figure is the largest value of the ``collided`` counter that a checked read expects, and resets list the pins and
lengths of every reset after power-on.

The table is the output of ``scripts/latency_table.py`` on the sign-off output of run r10 (the folder that
``signoff run`` writes, ``build/signoff/ctu``). The script fails on a missing log, a log without a verdict or word
count, an unparsed line, a failed run, a run with words but no figures, figures that disagree with the words
printed, and a netlist run that lacks one of the initial states of the other runs. With ``--negative`` the script
removes ``trigger_latency_max`` from a copy of ``gatesim/final/run.test=skew.seed2.log`` and passes only if the
copy is rejected. On r10's output it printed::

    negative case: a final-netlist log without trigger_latency_max is rejected
      <temporary copy>/gatesim/final/run.test=skew.seed2.log: 48 words checked but latency figures ['min']

.. list-table:: Trigger latency per bench run, run r10 (RTL 16408fc)
   :header-rows: 1
   :widths: 10 45 15 15 15

   * - run
     - conditions
     - RTL, min / max
     - synthesized netlist
     - final netlist
   * - clusters
     - skew 0; W 2, 8, 16; threshold 2; collisions 0; no reset after power-on
     - 18 / 18, 24 words
     - 18 / 18, 24 words, 4 runs
     - 18 / 18, 24 words, 4 runs
   * - collision
     - skew 0, 1; W 2; threshold 4; collisions 2; no reset after power-on
     - 18 / 18, 8 words
     - 18 / 18, 8 words, 4 runs
     - 18 / 18, 8 words, 4 runs
   * - config
     - skew 0, 1; W 2 to 16 (6 values); threshold 1 to 255 (9 values); collisions 0; resets rst_sys_n 1 x 2000 ns
     - 18 / 18, 5 words
     - 18 / 18, 5 words, 4 runs
     - 18 / 18, 5 words, 4 runs
   * - overrun
     - skew 0, 485 hits or fill columns outside the allowance; W 4 (reset value); threshold 8 (reset value); collisions 1; no reset after power-on
     - 18 / 18, 54 words
     - 18 / 18, 54 words, 4 runs
     - 18 / 18, 54 words, 4 runs
   * - reset_ahb
     - skew 0; W 4; threshold 6, 8; collisions 0; resets hresetn 2 x 160 ns
     - 18 / 18, 7 words
     - 18 / 18, 7 words, 4 runs
     - 18 / 18, 7 words, 4 runs
   * - reset_ro
     - skew 0; W 4 (reset value); threshold 8 (reset value); collisions 0; resets rst_ro_n 1 x 160 ns
     - no word (0)
     - no word (0), 4 runs
     - no word (0), 4 runs
   * - reset_sys
     - skew 0, 3 hits or fill columns outside the allowance; W 4; threshold 5, 6; collisions 0; resets rst_sys_n 1 x 160 ns
     - 18 / 18, 7 words
     - 18 / 18, 7 words, 4 runs
     - 18 / 18, 7 words, 4 runs
   * - resets_min
     - skew 0; W 4 (reset value); threshold 5, 6, 8; collisions not read; resets hresetn 10 x 160 ns, rst_ro_n 4 x 160 ns, rst_sys_n 10 x 160 ns, rst_sys_n and rst_ro_n and hresetn 10 x 160 ns
     - 18 / 18, 58 words
     - 18 / 18, 58 words, 4 runs
     - 18 / 18, 58 words, 4 runs
   * - skew
     - skew 0 to 7 (8 values), 4 hits or fill columns outside the allowance; W 8; threshold 8; collisions 0; no reset after power-on
     - 18 / 18, 48 words
     - 18 / 18, 48 words, 4 runs
     - 18 / 18, 48 words, 4 runs
   * - stale
     - skew 0, 10 hits or fill columns outside the allowance; W 4 (reset value); threshold 8 (reset value); collisions 0; no reset after power-on
     - no word (0)
     - no word (0), 4 runs
     - no word (0), 4 runs
   * - workload
     - skew 0 to 3 (4 values); W 4; threshold 7; collisions 36; no reset after power-on
     - 18 / 18, 672 words
     - 18 / 18, 672 words, 4 runs
     - 18 / 18, 672 words, 4 runs
   * - wrap
     - skew 0, 1; W 2; threshold 3; collisions 0; no reset after power-on
     - 18 / 18, 4 words
     - 18 / 18, 4 words, 4 runs
     - 18 / 18, 4 words, 4 runs

Latency in clk_sys cycles. The gate-level columns cover every initial state that sign-off ran (all ones and three
random seeds).

Every run that sends trigger words gives 18 cycles as its minimum and maximum, on the RTL and on both netlists from
every initial state. The latency is the same at zero skew and at the full allowance of 7 cycles (run skew), at W of
2, 8 and 16 (run clusters), across the wrap of the coarse time (run wrap), with collisions (collision and workload)
and after each reset alone and together at the minimum length of 160 ns (reset_sys, reset_ahb, resets_min). The
collision figure of resets_min is not read by its stimulus, so it is not known.

Clock controller pulses
-----------------------

``BUILD_DIR=<scratch> tests/clock_pulses/run.sh all`` ran from the working tree. It simulates each controller with
Icarus over 200 or more random phases per mode transition, once on the RTL and once on the controller synthesized
alone at ss_100C_1v60 (tests/clock_pulses/synth_ctrl.tcl). It did not run on the final netlist. The narrowest high
and low phases are shares of the domain's period, and the pulses column gives the pulses per capture request where
the transition makes one.

.. list-table:: Clock controller pulses, working-tree RTL and the controller synthesized alone
   :header-rows: 1
   :widths: 40 10 12 12 10

   * - domain and transition
     - trials
     - narrowest high phase
     - narrowest low phase
     - pulses per request
   * - clk_sys, func to capture, test_mode rises
     - 202
     - 0.500
     - 0.500
     - none
   * - clk_sys, capture to shift, scan_en rises
     - 202
     - 0.500
     - 0.500
     - none
   * - clk_sys, shift to capture, scan_en falls
     - 201
     - 0.500
     - 0.500
     - 2
   * - clk_sys, capture to func, test_mode falls
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_sys, shift to func, test_mode falls
     - 201
     - 0.500
     - 0.500
     - none
   * - clk_sys, func, scan_en falls
     - 201
     - 0.500
     - 0.500
     - none
   * - clk_sys, func, scan_en rises
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_sys, func to shift, test_mode rises (D13)
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_sys, func to shift, both pins rise
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_sys, shift to func, both pins fall
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_sys, func to capture, test_mode up, scan_en down
     - 201
     - 0.500
     - 0.500
     - none
   * - clk_sys, capture to func, test_mode down, scan_en up
     - 202
     - 0.500
     - 0.500
     - none
   * - clk_ro, func to capture, test_mode rises
     - 202
     - 0.500
     - 0.500
     - none
   * - clk_ro, capture to shift, scan_en rises
     - 202
     - 0.500
     - 0.500
     - none
   * - clk_ro, shift to capture, scan_en falls
     - 201
     - 0.500
     - 0.500
     - 2
   * - clk_ro, capture to func, test_mode falls
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_ro, shift to func, test_mode falls
     - 201
     - 0.500
     - 0.500
     - none
   * - clk_ro, func, scan_en falls
     - 201
     - 0.500
     - 0.500
     - none
   * - clk_ro, func, scan_en rises
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_ro, func to shift, test_mode rises (D13)
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_ro, func to shift, both pins rise
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_ro, shift to func, both pins fall
     - 200
     - 0.500
     - 0.500
     - none
   * - clk_ro, func to capture, test_mode up, scan_en down
     - 201
     - 0.500
     - 0.500
     - none
   * - clk_ro, capture to func, test_mode down, scan_en up
     - 202
     - 0.500
     - 0.500
     - none

Both views gave the same rows, 2,410 transitions per domain and no error (29,211 root pulses on clk_sys and 27,123
on clk_ro, seed 1), and the script ended with ``PASS clock_pulses``. Its negative cases were rejected as required
on both views and both periods. A copy that holds the gate open for three periods gives 3 pulses on "shift to
capture, scan_en falls", and the controller of commit 16408fc fails "func to shift, test_mode rises (D13)".

Note that this table does not cover r10's netlists. The working-tree ``rtl/ctu_clock_ctrl.v`` carries the fix of
design review row D13, which is not in 16408fc. The controller in r10's netlists is the 16408fc one, and this
testbench rejects it on the D13 row with a narrowest high phase of 0.000 of the period on clk_sys and 0.014 on
clk_ro::

    clk_sys  13.333 ns  func to shift, test_mode rises (D13)            200    0.000    0.500       -  FAIL
    clk_ro   16.000 ns  func to shift, test_mode rises (D13)            200    0.014    0.500       -  FAIL

The working-tree RTL passes this simulation, and r10's controller fails it on that transition. The final netlist
of a run built from the fixed RTL has not been simulated with this testbench.
