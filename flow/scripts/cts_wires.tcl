# ==============================================================================
# cts_wires.tcl: clock wire estimate before the tree
# ==============================================================================

# The kit's setup estimates clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M6 at about 20. The estimate prices the trunks of the tree
# by their layers in any case, so this serves the leaf nets.
set_wire_rc -clock -layer M5
