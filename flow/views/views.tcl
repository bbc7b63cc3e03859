# Partition hand-off views

set database $::env(VIEWS_ODB)
set view $::env(VIEWS_VIEW)
set output $::env(VIEWS_OUTPUT)
if {![file exists $database]} { error "views.tcl: $database is missing" }

# Load the partition
read_db $database
set block [ord::get_db_block]
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { incr placed } else { incr unplaced }
}
puts "Views: [$block getName] from [file tail $database], $placed placed and $unplaced unplaced instances"

# Write the abstract, which needs no timing
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output
  puts "Views: wrote $output"
  exit
}

# Read this corner's Liberty only
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_sdc $::env(VIEWS_SDC)
source $::env(VIEWS_LAYER_RC)

# Take wire parasitics from the extraction, the placement or nothing, in that order
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  puts "Views: parasitics from [file tail $::env(VIEWS_SPEF)]"
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
  puts "Views: parasitics estimated from the placement"
} else {
  puts "Views: no placement, so the $view view has no wire parasitics"
}

# Propagate a built tree, so that its insertion delay enters the model
if {$::env(VIEWS_CLOCK_TREE) == 1} {
  set_propagated_clock [all_clocks]
  puts "Views: clocks propagated through the partition's tree"
}

write_timing_model -library_name ssc_channel_$view -cell_name ssc_channel $output

# Without a tree, drop the clock tree path groups. This OpenSTA writes the unbuffered clock network's
# delay there even for an ideal clock, and the top then subtracts it from every arc of the partition
# (an output that leaves 153 ps after the edge was timed at -447 ps).
if {$::env(VIEWS_CLOCK_TREE) != 1} {
  set file [open $output]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set dropped 0
  foreach line $lines {
    if {$group eq "" && $line ne "      timing() \{"} {
      lappend kept $line
      continue
    }
    lappend group $line
    if {$line eq "      \}"} {
      if {[string match *_clock_tree_path* [join $group]]} {
        incr dropped
      } else {
        lappend kept {*}$group
      }
      set group {}
    }
  }
  set file [open $output w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Views: $dropped clock tree path groups dropped"
}
puts "Views: wrote $output"
