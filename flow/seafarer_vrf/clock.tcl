# clock wires are estimated on M5, where the tree is routed, not by the kit's mean
set_wire_rc -clock -layer M5
