# Abstract views
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD)
set corner $::env(CORNER)
set design $::env(DESIGN_TOP)

# Read this corner's timing views
# The macros have a typical view only, which serves every corner under the constraints' derate.
# A hardened block's view of this corner comes with the cells' views.
suppress_message STA 1212
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source [file dirname [info script]]/checks.tcl

# Read the block
read_db $build/$::env(ABSTRACT_SOURCE).odb
puts "abstract: $design from $::env(ABSTRACT_SOURCE).odb at the $corner corner"
set routed [file exists $build/$::env(ABSTRACT_SOURCE).spef]

# Read constraints without input drivers
# write_timing_model counts the clock port's driving cell into every arc, about 25 ps on the kit,
# and a data input's driving cell would fix the slew that the sweep below sets.
set ::skip_input_drivers 1
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)

# Read the wires
# A routed block is read with its extracted parasitics and built tree, so every arc carries the
# clock's insertion delay inside the block. A placed block gets estimated wires and an ideal clock.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}

# Write the timing view at each input slew
# write_timing_model gives every input constraint as one value at the session's slew, so the view
# is written at each slew up to the kit cells' limit of 320 ps and the values are merged into
# tables on the input's slew, with that limit as each data input's max_transition.
set sweep {}
foreach slew $::env(VIEW_INPUT_SLEWS_PS) {
  set_input_transition $slew [all_inputs -no_clocks]
  set view $build/${design}_${corner}_slew$slew.lib
  write_timing_model -library_name ${design}_$corner $view
  lappend sweep $slew $view
}
set limit [lindex $::env(VIEW_INPUT_SLEWS_PS) end]
puts [exec python3 [file dirname [info script]]/slew_views.py $build/${design}_$corner.lib $limit {*}$sweep]
foreach {slew view} $sweep {
  file delete $view
}
puts "abstract: wrote $build/${design}_$corner.lib"

# Write the layout view
# Every layer up to the block's top routing layer is covered, so the top routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "abstract: wrote $build/$design.lef"
}
