# wire parasitics from the kit's calibre extraction rules at max RC, for a minimum-width wire with a
# neighbour on every second track, over the layer below
set_layer_rc -layer li1 -resistance 4.549e-02 -capacitance 7.926e-05
set_layer_rc -layer met1 -resistance 8.323e-04 -capacitance 1.329e-04
set_layer_rc -layer met2 -resistance 8.323e-04 -capacitance 1.176e-04
set_layer_rc -layer met3 -resistance 1.161e-04 -capacitance 1.439e-04
set_layer_rc -layer met4 -resistance 1.161e-04 -capacitance 1.289e-04
set_layer_rc -layer met5 -resistance 1.208e-05 -capacitance 1.717e-04
set_layer_rc -via mcon -resistance 9.30e-03
set_layer_rc -via via -resistance 4.50e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03
set_wire_rc -signal -layer met2
# Clock wires as extracted at max RC on run r11's routed tree, vias and neighbours included: 0.29 ohm per um
# on the root nets, the longest, and 0.20 fF per um over the root, trunk and branch nets. The met4 figures put
# that tree's latest sink 0.5 ns early.
set_wire_rc -clock -resistance 2.9e-04 -capacitance 2.0e-04
