source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, so take M5's 19 ohm/um.
set_wire_rc -clock -layer M5
