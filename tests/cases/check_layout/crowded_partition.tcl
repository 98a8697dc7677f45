# Crowded partition with a late clock leaf

# Name the items that must fail
set expected_misses {utilization slvt_share hold_buffer_area clock_insertion clock_skew}

# Slow one flop's leaf buffer 25 times
set flop ""
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set flop $pin
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $flop] -filter "direction==output"]
if {[llength $driver] != 1} {
  error "no buffer drives [get_full_name $flop]"
}
set buffer [get_cells -of_objects $driver]
set_timing_derate -cell_delay -early 25.0 $buffer
set_timing_derate -cell_delay -late 25.0 $buffer
puts "case: [get_full_name $buffer] slowed 25 times ahead of [get_full_name $flop]"

# Halve the core area
set case_block [ord::get_db_block]
set case_core [$case_block getCoreArea]
set case_side [expr {0.5 * (1.0 - sqrt(0.5))}]
set case_dx [expr {round($case_side * [$case_core dx])}]
set case_dy [expr {round($case_side * [$case_core dy])}]
$case_block setCoreArea [odb::new_Rect [expr {[$case_core xMin] + $case_dx}] [expr {[$case_core yMin] + $case_dy}] \
  [expr {[$case_core xMax] - $case_dx}] [expr {[$case_core yMax] - $case_dy}]]
puts "case: core cut to half its area"

# Swap every logic cell to SLVT
set case_swaps 0
foreach inst [$case_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name]
      || ![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr case_swaps
  }
}
puts "case: $case_swaps cells swapped to SLVT"

# Name a fifth of the cell area as hold buffers
set case_area 0.0
foreach inst [$case_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set case_area [expr {$case_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set case_renamed 0.0
set case_count 0
foreach inst [$case_block getInsts] {
  set master [$inst getMaster]
  if {$case_renamed >= 0.2 * $case_area} {
    break
  }
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
      || [string match hold* [$inst getName]] || [string match clk* [$inst getName]]} {
    continue
  }
  $inst rename hold_case_[incr case_count]
  set case_renamed [expr {$case_renamed + [$master getWidth] * double([$master getHeight])}]
}
puts "case: $case_count cells renamed as hold buffers"
