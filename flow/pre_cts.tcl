# Clock tree wires

# Time clock wires as M5, where the tree is routed, not at the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5
