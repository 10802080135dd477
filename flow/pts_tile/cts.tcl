# clock wires are estimated as M5, on which the tree is routed, not by the platform's mean of all layers
set_wire_rc -clock -layer M5
