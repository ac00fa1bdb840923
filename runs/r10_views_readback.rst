Hand-off views read back on run r10
===================================

The hand-off views were written again with the new ``flow/views.tcl`` from run r10's final database
``7_eco.odb`` and read back as an integrator would. The constraints were those in which the scan ports are static
test pins in func (``ctu_scan_ports.sdc`` removed), so the flat figures below differ from the r10 sign-off in the
scan and reset rows. Each session ran at one thread.

Views
-----

``flow/views.tcl`` now also writes the netlist with supplies (``ctu_power.v``), copies every constraint file
except the flow's own, and puts a generated line at the head of every view. The SPEF with that line was read back by
``read_spef`` in the same corner session before the model was written. The abstract session took 26 s and each
corner session about 125 s (extraction, SPEF and model).

The abstract has all 469 signal pins as one rectangle on the die edge (met3 west and east, met2 north and south),
VDD and VSS as 53 met5 strap ends on each of the west and east edges, and obstructions over the whole outline on
every layer from li1 to met5.

Readback
--------

``scripts/check_views.tcl`` linked a wrapper with a buf_2 in front of every input around the LEF and Liberty of
each corner. All 469 ports of ``ctu.v`` were found in the LEF with one shape each, at the edge, layer and position
of the document Pin order, and in the model. The wrapper was then timed with the budgets of
``ctu_interfaces.sdc``, each moved by the reference arrival that the flat analysis measured, and its port slacks
were compared with a flat analysis of ``7_eco.odb`` with the new SPEF and the func constraints
(``scripts/flat_port_slacks.tcl``). The tolerance is 50 ps.

The comparison fails at every corner. Lines from ``views_ss_100C_1v60.rpt`` (ns, difference is model minus flat,
port diff the largest difference of one port)::

    interface             setup flat       model     diff   hold flat       model     diff  port diff
    west hits, in             -0.970      -0.504   +0.466       0.491       0.789   +0.298      0.466
    west hits, out             3.989       4.192   +0.203       1.317       1.726   +0.409      0.474
    east trigger, in           4.543       4.723   +0.180       0.846       1.127   +0.281      0.280
    east trigger, out          4.630       4.769   +0.139       1.174       1.576   +0.402      0.407
    east readout, in           3.731       3.938   +0.207       0.701       0.932   +0.231      0.231
    east readout, out          6.661       6.756   +0.095       0.931       1.259   +0.328      0.351
    north AHB-Lite, in        17.733      17.994   +0.261       0.517       0.705   +0.188      0.328
    north AHB-Lite, out       11.008      11.482   +0.474       1.553       1.989   +0.436      6.924
    resets                     5.427       8.553   +3.126        none        none               3.126
    scan and test               none        none                 none        none               0.000
    FAIL 855 differences or faults

.. list-table:: Largest port difference, model minus flat (ns)
   :header-rows: 1

   * - corner
     - port slacks compared
     - outside 50 ps
     - interfaces, setup and hold
     - hrdata hold
     - resets
   * - ss_100C_1v60
     - 855
     - 855
     - 0.474
     - 6.924
     - 3.126
   * - tt_025C_1v80
     - 855
     - 821
     - 0.263
     - 3.652
     - 1.723
   * - ff_n40C_1v95
     - 855
     - 785
     - 0.178
     - 2.340
     - 1.131

The model is optimistic everywhere, and the difference scales with the corner's delays. With the derates of the
flat analysis removed (``CHECK_DERATE=none``, ss only) the differences on the interfaces fell to -0.07 to -0.13 ns on
setup and +0.01 to +0.22 ns on hold, so most of the error is the 5% on-chip variation that the model does not hold.
What is left is of two kinds. Each clock-to-output arc carries one delay, taken from the longest path, so the hold of
``hrdata``, whose shortest path is several ns shorter, stays 6.7 ns optimistic without derates. The reset pins are
bounded to 10 ns with the clock latency ignored, and the model turns that into setup arcs that include the latency.
The integration notes state these limits. No fix was tried in this run.

Negative cases
--------------

A copy of the ss model with the ``trig_word[0]`` clock-to-output table scaled by 1.1, compared with the slacks of
the model as written, fails on that port alone::

    FAIL trig_word[0] setup: flat 4.848 ns, model 4.439 ns, difference -0.409 ns
    FAIL trig_word[0] hold: flat 1.617 ns, model 1.719 ns, difference +0.102 ns
    FAIL 2 differences or faults

The model as written, compared with its own slacks, passes. A pin table with ``hit_data[1]`` moved by one track
(22.780 to 23.460 um) fails the readback (``FAIL port hit_data[1] is at west met3 22.780 in ctu.lef and at west
met3 23.460 in the pin table``) and the pin table check against r10's ``3_place.odb``.

Pin table
---------

``scripts/pin_table.tcl`` wrote the document Pin order from ``7_eco.odb`` (469 signal pins, four supply edges). In
check mode it passed against both ``7_eco.odb`` and ``3_place.odb`` of r10 in under 2 s each. A floorplan database
written by the current ``flow/floorplan.tcl``, which puts clk_sys on the west edge, differs from the table in all
469 rows, so the table must be written again from the next run's placed database.

.. list-table:: Make targets, one thread
   :header-rows: 1

   * - target
     - result
     - time
   * - ``check-pin-order`` (r10 ``3_place.odb``)
     - pass
     - 1.6 s
   * - ``check-pin-order-negative``
     - the moved pin rejected
     - 1.6 s
   * - ``check-views``
     - fail at all three corners, as above
     - 684 s (three flat sessions of about 215 s)
   * - ``check-views-negative``
     - the damaged model and the moved pin rejected
     - 6.7 s

Not run
-------

The views were not written by ``make views`` in the flow's own folder, and the make targets of the checks ran with
``views`` taken as up to date on these views. The capture and shift modes have no model and were not compared. No
integrator tool other than OpenROAD read the LEF, Liberty or SPEF. The GDS was not read back.
