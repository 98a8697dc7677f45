# Late clock leaf

# Name the items that must fail
set expected_misses {clock_insertion clock_skew hold}

# Pick a flop, inside partition 1 when the top is linked
set flop ""
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {$flop eq "" || [string match u_part1/* [get_full_name $pin]]} {
    set flop $pin
  }
  if {[string match u_part1/* [get_full_name $flop]]} {
    break
  }
}

# Slow its leaf buffer 25 times
# The flops on that leaf then capture late enough to miss the insertion, skew and hold targets.
set driver [get_pins -of_objects [get_nets -of_objects $flop] -filter "direction==output"]
if {[llength $driver] != 1} {
  error "no buffer drives [get_full_name $flop]"
}
set buffer [get_cells -of_objects $driver]
set_timing_derate -cell_delay -early 25.0 $buffer
set_timing_derate -cell_delay -late 25.0 $buffer
puts "case: [get_full_name $buffer] ([get_property $buffer ref_name]) slowed 25 times ahead of [get_full_name $flop]"
