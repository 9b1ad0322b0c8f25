# Swaps of flow/eco.tcl made on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_split.odb 5_1_grt.sdc

proc eco_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 946 "no instance $name or master $master_name"
  }
  $inst swapMaster $master
}

source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
