# Placement
source [file dirname [info script]]/load.tcl

# Read grid and constraints
read_db $build/3_pdn.odb
source [file dirname [info script]]/timing.tcl
check_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Remove synthesis buffers
# The placer sizes and buffers by timing, so the mapper's buffers only stand in its way.
remove_buffers

# Buffer ports
# Every pin then drives or loads one buffer, so the partition's abstract shows small, even pin loads.
buffer_ports

# Buffer ports held by case analysis
# buffer_ports skips an input under case analysis, such as the scan enable, so each such port that
# has loads gets its buffer here. repair_design leaves these constant nets alone, so the buffer is a
# strong one. The names are given because insert_buffer crashed without them.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG) \
    -buffer_name port_buffer_[$net getName] -net_name port_net_[$net getName]
  puts "place: buffered port [get_full_name $port]"
}

# Keep the direct wires unbuffered
# The headers of the southern partitions run on M7 over the northern ones, about 150 um from their
# port buffers, and cannot be buffered on the way (specification, Pin sides). Left to repair, such a
# net took a buffer in the vertical arm, about 70 um off the straight run: on run T33, 206 ps from
# hdr_valid[56] to u_part3's pin against the 100 ps that its budget leaves, and the slew misses at
# the partitions' header inputs. Each net at a pin of DIRECT_NET_PINS is left out of repair, and
# a port buffer that drives it becomes DIRECT_NET_DRIVER.
if {[info exists ::env(DIRECT_NET_PINS)] && $::env(DIRECT_NET_PINS) ne ""} {
  set driver_master [[ord::get_db] findMaster $::env(DIRECT_NET_DRIVER)]
  if {$driver_master eq "NULL"} {
    fail "no master $::env(DIRECT_NET_DRIVER)"
  }
  set direct_nets {}
  set resized 0
  foreach pin [get_pins $::env(DIRECT_NET_PINS)] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]
          && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster $driver_master
        incr resized
      }
    }
    lappend direct_nets [$net getName]
  }
  set_dont_touch [get_nets $direct_nets]
  puts "place: [llength $direct_nets] direct nets left out of repair, $resized port buffers made\
    $::env(DIRECT_NET_DRIVER)"
}

# Keep the clock controller's box free (clock_fence.tcl)
if {[info exists ::env(CLOCK_CONTROL_BOX)] && $::env(CLOCK_CONTROL_BOX) ne ""} {
  source [file dirname [info script]]/clock_fence.tcl
  keep_clock_control_box_free $block
}

# Place globally
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Fence the clock controller (clock_fence.tcl)
if {[info exists ::env(CLOCK_CONTROL_BOX)] && $::env(CLOCK_CONTROL_BOX) ne ""} {
  fence_clock_control $block
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$::env(PRIMARY_TAG)/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$::env(PRIMARY_TAG)/H

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect supplies of new cells
global_connect

# Check macros and supplies
check_macros
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input_pins} \
  -digits 1 > $reports/place_paths.rpt
report_tns -digits 1 > $reports/place_timing.rpt
report_wns -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt

# Describe one path by slack, ends and logic depth
# Logic depth counts the cells after the launching register.
proc path_line {path_end} {
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    incr depth -1
  }
  return [format "%.1f ps %s -> %s depth %d" [expr {[$path_end slack] * 1e12}] \
    [get_full_name $start] [get_full_name [$path_end pin]] $depth]
}

# Summarize worst paths, overall and by kind
set summary {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  lappend summary "path [path_line $path_end]"
}
set macros {}
foreach macro $::env(MACROS) {
  set macros [concat $macros [get_cells -quiet -filter "ref_name == $macro"]]
}
set kinds [list reg_to_reg [all_registers] [all_registers] input [all_inputs] {} output {} [all_outputs]]
if {[llength $macros] > 0} {
  lappend kinds macro_to_reg $macros [all_registers] reg_to_macro [all_registers] $macros
}
foreach {kind from to} $kinds {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set path_end [lindex [find_timing_paths {*}$options -path_delay max -sort_by_slack] 0]
  if {$path_end ne ""} {
    lappend summary "$kind [path_line $path_end]"
  }
}

# Report size
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {![$master isBlock]} {
    incr cells
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set file [open $reports/place_stat.txt w]
puts $file "cells $cells"
puts $file "taps $taps"
puts $file "slvt_share [format %.3f [expr {double($slvt) / ($cells + $taps)}]]"
puts $file "utilization [format %.3f $utilization]"
puts $file "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $file "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $file [join $summary \n]
close $file
puts "place: [exec cat $reports/place_stat.txt]"

# Draw layout
save_image -web -width 1200 $reports/place.png

# Save
write_db $build/4_place.odb
