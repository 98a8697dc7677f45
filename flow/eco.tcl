# Timing ECO on the routed layout

source [file dirname [info script]]/corners.tcl

# Read routing, parasitics and constraints
read_db $build/7_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set reports $build/reports
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set block [ord::get_db_block]

# Report slack on extracted wires
foreach corner {slow fast} {
  puts "eco: $corner worst setup [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    hold [format %.1f [sta::worst_slack -corner $corner -min]] ps before the ECO"
}

# Skip the repair where the level asks
# The detailed router reroutes the whole layout after any change, which at the top takes longer
# than a first pass can spend.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  write_db $build/7_eco.odb
  file copy -force $build/7_route.spef $build/7_eco.spef
  set file [open $reports/eco_stat.txt w]
  puts $file "skipped 1"
  write_slacks $file
  close $file
  puts "eco: skipped, [exec cat $reports/eco_stat.txt]"
  exit
}

# Note every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Set routing layers as the routing stage does
set top_layer $::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
set above_layer [[$tech findRoutingLayer [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]] getName]
set_routing_layers -signal M2-$above_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment $above_layer 1.0

# Repair slew, setup and hold on extracted wires
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Find new, resized and moved cells
# Only those may move in legalization, so the rest of the routing stays as it is.
proc changed_cells {cells_before} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed $name $inst
    }
  }
  return $changed
}
set changed [changed_cells $cells_before]

# Legalize the changed cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose
global_connect

# Reroute the nets of changed cells
set changed [changed_cells $cells_before]
set nets [dict create]
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] cells new, resized or moved, [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# Save
write_db $build/7_eco.odb

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
report_paths eco
set file [open $reports/eco_stat.txt w]
puts $file "changed_cells [dict size $changed]"
puts $file "rerouted_nets [dict size $nets]"
puts $file "drc_violations $violations"
write_slacks $file
write_hold_buffers $file
close $file
puts "eco: [exec cat $reports/eco_stat.txt]"
