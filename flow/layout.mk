# OpenROAD-flow-scripts settings for the layout stages of tmu

# Floorplan
# Core 189.702 x 126.36 um (3513 sites x 468 rows), 53% used after the
# scan swap, from flow/outline.tcl on the current netlist; die margin 1.08 um.
export DIE_AREA ?= 0 0 191.862 128.52
export CORE_AREA ?= 1.08 1.08 190.782 127.44
export POST_FLOORPLAN_TCL = $(TMU_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TMU_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TMU_FLOW)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TMU_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TMU_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.58
export LAYER_PARASITICS_FILE = $(TMU_FLOW)/set_rc.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TMU_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TMU_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The tree builder grouped the flops of a gated branch by its buffer's load
# limit alone, so leaf nets spread up to 60 um and their clock pins reached
# 100 ps at TT against 60 (r08). Leaf clusters are held to 20 um.
# Tree buffers: BUFx12f and BUFx16f in low Vt, the larger as root. With the
# flow's default (BUFx24 at every level, 1,726 of them) the clock network took
# 10.6 mW of the workload's 70.1 mW (run r15); a leaf cluster of 20 um and at
# most 20 flops does not need that drive (specification, Clock tree plan).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20 \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final
# The register files' kit GDS is empty.
export GDS_ALLOW_EMPTY = fake.*
