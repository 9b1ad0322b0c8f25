# Before global routing: the repair after it may use the kit's hold buffer
# HB4xp67 (regular Vt), as the repair after the tree does (flow/post_cts.tcl).
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
