# Routing

source [file dirname [info script]]/corners.tcl

# Read clock tree and constraints
read_db $build/6_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set reports $build/reports

# Set routing layers
# M1 holds only the cells' pins. The clock keeps to M4 and up, near the M5 that its estimate uses.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route globally and return the overflow
proc route_globally {} {
  tee -variable route_log {global_route -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $::reports/route_congestion.rpt -verbose}
  set overflow ""
  foreach line [split $route_log \n] {
    if {[regexp {^Total\s.*\s([0-9]+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    fail "no overflow total in the global router's report"
  }
  return $overflow
}

# Route globally
set overflow [route_globally]
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "route: overflow $overflow, $corner worst setup\
    [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    hold [format %.1f [sta::worst_slack -corner $corner -min]] ps before repair"
}

# Repair slew and load on routed wires
# The scan output buffers sit at their ports, far from the chains' last flops, and only the routed
# wires show their input slew. Routed wires read a little worse again once extracted: on run P8
# one such input read 326 ps against the 320 ps limit, so the repair keeps 10% in hand.
repair_design -slew_margin 10

# Repair setup and hold on routed wires at both corners
# A bound on setup repair must not cut hold repair short, so hold has a call of its own.
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Route globally again
set overflow [route_globally]

# Report timing at global route
estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
set file [open $reports/route_stat.txt w]
puts $file "overflow $overflow"
foreach corner {slow fast} {
  puts $file "global_${corner}_wns_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
  puts $file "global_${corner}_tns_ps [format %.1f [sta::total_negative_slack -corner $corner -max]]"
  puts $file "global_${corner}_hold_wns_ps [format %.1f [sta::worst_slack -corner $corner -min]]"
  puts $file "global_${corner}_hold_tns_ps\
    [format %.1f [sta::total_negative_slack -corner $corner -min]]"
}
write_hold_buffers $file
close $file
puts "route: [exec cat $reports/route_stat.txt]"
report_paths global_route

# Stop on congestion or a setup miss
# Detailed routing takes most of the run and does not mend either.
if {$overflow > 0 || $wns < -30} {
  write_db $build/7_global_route.odb
  fail "global route left $overflow overflow and [format %.1f $wns] ps of setup slack"
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# Save
# The database is written before extraction, which drops the router's patches.
write_db $build/7_route.odb

# Report timing on extracted wires
# Read the parasitics once for each corner, because a single read left fast-corner hold off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
report_paths route
set file [open $reports/route_stat.txt a]
puts $file "drc_violations $violations"
write_slacks $file
close $file
puts "route: [exec cat $reports/route_stat.txt]"
