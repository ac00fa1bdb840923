Run r19: a third closure round of repeaters and repairs, trial on run r18's layout
================================================================================

Run r19 ran the third closure round of commit d38d736 (``make closure3``, ``flow/closure_round.tcl``: the second
round's sequence with a setup margin of 0.1 ns, and the hclk root delay moved ahead of the roots) on run r18's
``9_closure``, in a build folder that holds run r18's results with their stamps, at eight threads (about 33
minutes). Its result was extracted by the flow (``flow/views.tcl`` with ``VIEW_SPEF_ONLY``) and timed under the flow
constraints at ss and ff, where run r18's ``9_closure`` had read the same figures as sign-off. It was not signed
off and is not kept: the round was rewritten (commit d10b873, run r20).

.. image:: r19_layout.png

From the round's report and log:

===============================================  ==================================================
step                                             figure
===============================================  ==================================================
on the flow's extraction of ``9_closure``        setup -0.056 ns, hold +0.056 ns, 255 slew and 0
                                                 capacitance pins
hclk tree roots                                  both ``clkbuf_16`` again, one ``clkdlybuf4s25_2`` at
                                                 (454.5, 2006.0) um ahead of them
repeaters on the route                           94 nets, 20 ``buf_8``
``repair_design``                                20 cells resized, 7 buffers
setup repair (new nets without wires)            -0.190 to +0.074 ns (4 cells resized, 9 pin swaps); a
                                                 new cell moved 136.4 um in legalization
nets routed again                                135, 74 of them still over a limit
detailed route                                   0 violations after 4 iterations; no DRT-1231 stop
antenna rounds                                   11 and 7 diodes, then 0 nets
===============================================  ==================================================

========================  ======================  ============================
figure (flow extraction)  r18 ``9_closure``       r19 trial ``10_closure``
========================  ======================  ============================
setup, worst              -0.056 ns               -0.072 ns (``now[0]`` to
                                                  ``u_accept/stage1_start[16]``)
setup, total              -0.070 ns               -0.072 ns
hold, worst               +0.056 ns               +0.056 ns
slew pins at ss           255                     245
capacitance pins at ss    0                       2 (``wire21446/X``, ``wire21448/X``, 0.19
                                                  against 0.18 pF, buffers of the round's
                                                  ``repair_design``)
hclk trunk input slew     0.884 ns (own check)    0.194 ns (``hclk_tree_trunk18213/A``)
========================  ======================  ============================

Cause: the round's repairs time every new buffer and every changed net without wire (EST-0027), so the 0.1 ns of
margin went into the route of the 135 changed nets and more, and the setup came out worse than the round's
input. The hclk change did what it was for. Sizing alone keeps the wires: on ``9_closure`` with its extraction,
``repair_timing`` without buffering, cloning, buffer removal or pin swaps made three ``maj3_1`` of the failing paths
``maj3_2`` and read +0.073 ns (pin swaps, which the repair tries first, reached +0.021 ns). The round was rewritten
to that (``flow/closure3.tcl``, run r20).
