# Hold repair in shift mode
source [file dirname [info script]]/corners.tcl

# Read the tree with the shift constraints
# The flow times the func constraints, in which the scan inputs have no hold check. In shift they
# are budgeted from the mean clock arrival at the scan flops with no minimum delay, so a chain's
# first flop, later than the mean and behind a late clock under the derate, missed hold by up to
# 84 ps on the tree of run T14 (flat timing). This pass repairs hold with the shift constraints only,
# before global routing, so the new buffers get routed with the rest.
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Ask the scan inputs for more hold than the constraints
# The inputs' minimum delay is 0 against the mean arrival of test_clk, and a chain's first flop
# on a later slot branch missed it by 27.5 ps on run T30's routed layout (scan_in[72], sign-off at
# SS), where this pass had met it on the tree. This pass alone, not the constraints that sign-off
# reads, moves the inputs' minimum delay SHIFT_INPUT_HOLD_MARGIN_PS earlier, so that repair
# lengthens only the scan inputs' paths, which carry data in shift mode only.
if {$::env(SHIFT_INPUT_HOLD_MARGIN_PS) > 0} {
  set reference [at_mean_arrival test_clk]
  set_input_delay {*}$reference -min [expr {-$::env(SHIFT_INPUT_HOLD_MARGIN_PS)}] [get_ports scan_in*]
  puts "shift_hold: scan inputs' minimum delay -$::env(SHIFT_INPUT_HOLD_MARGIN_PS) ps against\
    [lrange $reference 0 end]"
}

# Repair hold
foreach corner {slow fast} {
  puts "shift_hold: $corner hold [format %.1f [sta::worst_slack -corner $corner -min]] ps before repair"
}
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "shift_hold: $corner hold [format %.1f [sta::worst_slack -corner $corner -min]] ps,\
    setup [format %.1f [sta::worst_slack -corner $corner -max]] ps after repair"
}
puts "shift_hold: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers added"

# Save
write_db $build/6_cts.odb
