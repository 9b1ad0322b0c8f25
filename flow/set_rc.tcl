# Wire parasitics for estimates: the kit's, with two changes

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated as M5 (19 ohm/um), where the tree is routed, in
# place of the kit's 51 ohm/um average.
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, which stops the grid analysis. The
# resistances are the extraction rules'; no signal is routed there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
