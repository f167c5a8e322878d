# Wire parasitics for estimates before extraction, in place of the
# platform's own (set on the flow's command line, since the platform sets it)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um, while the tree is routed on M4
# and above; M5 gives the estimate that the routed tree comes closest to.
set_wire_rc -clock -layer M5
