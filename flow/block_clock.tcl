# Clock arrival inside a block from its clock pin
source [file dirname [info script]]/load.tcl

# Read the routed block
read_db $build/final.odb

# Read constraints without input drivers
# A level above drives the block's clock pin from its own buffer, so the arrivals count from the
# pin. With the constraints' driving cell they read about 30 ps later (run P10).
set ::skip_input_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Write the slow arrivals at the flops
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  fail "no flop arrivals in $build/final.odb"
}
set arrivals [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set file [open $build/block_clock.txt w]
puts $file "arrival_min_ps [format %.1f [lindex $arrivals 0]]"
puts $file "arrival_max_ps [format %.1f [lindex $arrivals end]]"
puts $file "arrival_mean_ps [format %.1f [expr {$sum / [llength $arrivals]}]]"
close $file
puts "block_clock: [exec cat $build/block_clock.txt]"
