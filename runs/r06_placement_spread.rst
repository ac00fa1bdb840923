Placement spread for global routing
===================================

Run r04 and r05 showed that global route overflowed by about 60,000 in the trigger datapath, which plain global
placement at a target density of 0.55 packed into the middle of the west band. Five global-placement settings
were judged on the floorplan of the RTL at commit 1e860db, each by legalization and one global route with five
repair iterations on met1 to met4 at the layer adjustments of the route stage (0.45, 0.35, 0.10, 0.10), at four
threads, before repair buffers or a clock tree (``global_placement`` with ``-pad_left 1 -pad_right 1``).

.. image:: r06_place.png

.. list-table::
   :header-rows: 1

   * - global placement
     - routing demand (of 2,356,500 tracks)
     - overflow after five iterations
   * - plain, density 0.35
     - 984,052 (41.8%)
     - 16,028
   * - plain, density 0.28
     - 1,055,121 (44.8%)
     - 5,991
   * - routability-driven, density 0.55
     - 1,539,506 (65.3%)
     - 101,946
   * - routability-driven, density 0.47
     - 1,045,007 (44.4%)
     - 290
   * - routability-driven, density 0.40 (taken)
     - 1,171,907 (49.7%)
     - 26

The taken setting spreads the west band over its whole height (picture, before repair). ``flow/global_place.tcl``
now runs it, with the router's layer adjustments set for the placer's congestion estimate.

Placed timing
-------------

``make place`` at eight threads on the taken placement gives, at ss_100C_1v60 with the flow constraints::

    clock      wns_ns      tns_ns  failing
    clk_sys    -6.528    -195.639      136
    clk_ro      0.000       0.000        0

``repair_design`` inserted 23,374 buffers (+12.4% area), against 14,914 in run r02. The routability-driven
placement at 0.47, taken through the same stage in a scratch folder at four threads, gave -6.551 ns. Keeping the
delay cells out of the electrical and setup repair gave -9.121 ns (0.40) and -6.083 ns (0.47), so it was not
taken. Timing-driven placement did not finish its first repair pass in 40 minutes and was stopped.

Two path families make the miss:

- ``width_hot[14]_reg`` to ``u_leading/window_sums[311]_reg`` (-6.53 ns): one register of the window width
  drives the window adders of the whole ring, 4.7 ns of buffer tree before the first adder gate, then a 2.2 mm
  wire inside the adder with 27 buf_6 repeaters.
- ``u_trig_out/next_valid_reg`` to ``trig_word[4]_reg`` (-5.42 ns): the word crosses the macro field to the east
  output register, 1.8 mm with clkbuf_2 repeaters every 35 um.

What it decided
---------------

- The routability-driven placement at 0.40 stays: no other setting tried came near a global route without
  overflow.
- RTL: each of the ten slices gets its own copy of the window width registers (synthesis keeps the copies), and
  the trigger word gets the transport register in the middle write channel that the specification's latency table
  left room for (latency 18 at 80 bins, one of the 19 cycles still spare). Run r07 places the new RTL.
