# Threshold swap ECO on the routed layout
# Every flavour of a cell shares its footprint and pins, so a swap moves no wire and the extracted
# parasitics stay valid. Setup misses take the super-low threshold, hold misses a slower one.

source [file dirname [info script]]/corners.tcl

# Read the layout, its parasitics and one mode's constraints
set sdc $::env(VT_ECO_SDC)
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
set reports $build/reports
read_db $build/7_eco.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) $sdc
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
set setup_margin $::env(VT_ECO_SETUP_MARGIN_PS)
set hold_margin $::env(VT_ECO_HOLD_MARGIN_PS)
set guard $::env(VT_ECO_GUARD_PS)

# Report slack before the swaps
set file [open $reports/vt_eco_$mode.txt w]
foreach corner {slow fast} {
  foreach {kind min_max} {setup max hold min} {
    set slack [sta::worst_slack -corner $corner -$min_max]
    puts $file "before_${corner}_${kind}_wns_ps [format %.1f $slack]"
    puts "vt_eco: $mode $corner worst $kind [format %.1f $slack] ps before the swaps"
  }
}

# Find a cell's flavour and the master of another flavour
# Flops, latches, clock gates and the clock tree keep their flavour, as the tree was built with it.
proc swappable {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
      || [regexp {^(clock_|clkbuf_|clkload|scan_en_)} [get_full_name $inst]]} {
    return {}
  }
  return [list $stem $flavour]
}
proc swap {inst stem flavour} {
  set cell [lindex [get_lib_cells -quiet */$stem$flavour] 0]
  if {$cell eq "" || [get_property $cell dont_use]} {
    return 0
  }
  replace_cell $inst $cell
  return 1
}

# Name the cell outputs along paths
# A swap changes the timing graph under every path found before it, so the names are read first.
# Per path, or as one list of distinct pins.
proc path_outputs {ends per_path} {
  set lists {}
  set seen [dict create]
  foreach end $ends {
    set names {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set name [get_full_name $pin]
      if {$per_path} {
        lappend names $name
      } elseif {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend lists $name
      }
    }
    if {$per_path} {
      lappend lists $names
    }
  }
  return $lists
}

# Speed up the cells of each path that misses setup
# A cell is swapped only while its output keeps the guard band of hold, so that no hold miss
# appears.
set faster {}
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set count [llength $ends]
  set pins [path_outputs $ends 0]
  set swapped 0
  foreach name $pins {
    set pin [get_pins $name]
    set inst [get_cells -of_objects $pin]
    lassign [swappable $inst] stem flavour
    if {$stem eq "" || $flavour eq "SL" || [get_property $pin slack_min] < $hold_margin + $guard} {
      continue
    }
    if {[swap $inst $stem SL]} {
      lappend faster "[get_full_name $inst] $flavour"
      incr swapped
    }
  }
  puts "vt_eco: $mode setup round $round, $count paths under $setup_margin ps, $swapped cells\
    swapped to SL"
  if {!$swapped} {
    break
  }
}

# Slow down the first swappable cell of each path that misses hold
# The cell keeps the guard band of setup on its output.
set slower {}
array set slower_flavour {SL L L R}
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  set count [llength $ends]
  set swapped 0
  foreach names [path_outputs $ends 1] {
    foreach name $names {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      lassign [swappable $inst] stem flavour
      if {$stem eq "" || $flavour eq "R" || [get_property $pin slack_max] < $setup_margin + $guard} {
        continue
      }
      if {[swap $inst $stem $slower_flavour($flavour)]} {
        lappend slower "[get_full_name $inst] $flavour"
        incr swapped
        break
      }
    }
  }
  puts "vt_eco: $mode hold round $round, $count paths under $hold_margin ps, $swapped cells\
    swapped to a slower flavour"
  if {!$swapped} {
    break
  }
}

# Report slack after the swaps and save
foreach corner {slow fast} {
  foreach {kind min_max} {setup max hold min} {
    set slack [sta::worst_slack -corner $corner -$min_max]
    puts $file "${corner}_${kind}_wns_ps [format %.1f $slack]"
    puts "vt_eco: $mode $corner worst $kind [format %.1f $slack] ps after the swaps"
  }
}
puts $file "faster_cells [llength $faster]"
puts $file "slower_cells [llength $slower]"
foreach line $faster {
  puts $file "faster $line"
}
foreach line $slower {
  puts $file "slower $line"
}
close $file
write_db $build/7_eco.odb
