# Routed database ECO, applied

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

proc rename_net {old new} {
  set net [[ord::get_db_block] findNet $old]
  if {$net eq "NULL"} { error "eco_apply.tcl: no net $old" }
  $net rename $new
}

proc swap_master {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "eco_apply.tcl: cannot make $name a $master_name" }
  $inst swapMaster $master
}

source $::env(RESULTS_DIR)/5_4_eco_changes.tcl
set count [exec grep -c "^\[a-z\]" $::env(RESULTS_DIR)/5_4_eco_changes.tcl]
puts "ECO: $count changes made on the routed database"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: applied"
