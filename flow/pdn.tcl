# Power grid of tmu

# Supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard-cell grid and mesh
# Rails on M1 and M2 and M5 straps as in the kit's grid. The macros' M4 bars
# draw most of the current, so M6 straps stand at 2.7 um and the M7 to M9
# mesh at 10.8 um, which the static drop needs. M6 and M7 carry little
# signal wiring and M8 and M9 none. The M9 straps are the supply pins.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {1.0} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {6.0}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, under the 45 nm that the DRC deck
# asks for, and the default V8 arrays break its wire rules.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supply pins are M4 bars across their width, joined by the core
# grid's M5 straps that pass over them.
define_pdn_grid -name {macro_upright} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macro_upright} -layers {M4 M5}
define_pdn_grid -name {macro_turned} -voltage_domains {CORE} -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macro_turned} -layers {M4 M5}
