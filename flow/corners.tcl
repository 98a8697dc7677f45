# Tool setup and slow and fast views

set_thread_count $::env(NUM_CORES)

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

# Read timing views of both corners
# The macros have a typical view only, which both corners take under the constraints' derate.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(STDCELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_STDCELL_LIBS) $::env(MACRO_LIBS) $::env(FAST_BLOCK_LIBS)] {
  read_liberty -corner fast $lib
}

source [file dirname [info script]]/checks.tcl

# Write setup and hold slack at each corner
proc write_slacks {file} {
  foreach corner {slow fast} {
    puts $file "${corner}_wns_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
    puts $file "${corner}_tns_ps [format %.1f [sta::total_negative_slack -corner $corner -max]]"
    puts $file "${corner}_hold_wns_ps [format %.1f [sta::worst_slack -corner $corner -min]]"
    puts $file "${corner}_hold_tns_ps [format %.1f [sta::total_negative_slack -corner $corner -min]]"
  }
}

# Write the count of hold buffers and their share of cell area
# Taps, fillers and macros are left out of the area.
proc write_hold_buffers {file} {
  set count 0
  set hold_area 0.0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]
        || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * double([$master getHeight])}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $file "hold_buffers $count"
  puts $file "hold_buffer_area_share [format %.3f [expr {$hold_area / $area}]]"
}

# Report worst paths at each corner
proc report_paths {name} {
  foreach corner {slow fast} {
    set rpt $::build/reports/${name}_paths_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} \
      -digits 1 > $rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {fanout cap slew} \
      -digits 1 >> $rpt
  }
}

# Write the slow corner's clock arrival at the flops
# Macro clock pins are left out. The top balances its own flops against the mean.
proc write_arrivals {file} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts $file "arrival_min_ps [format %.1f [lindex $arrivals 0]]"
  puts $file "arrival_max_ps [format %.1f [lindex $arrivals end]]"
  puts $file "arrival_mean_ps [format %.1f [expr {$sum / [llength $arrivals]}]]"
  puts $file "arrival_spread_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]"
}
