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

# Read constraints without the clock driver
# write_timing_model counts the clock port's driving cell into every arc, about 25 ps on the kit,
# so the views are written from constraints that give the clock port no driver.
set ::skip_clock_driver 1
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

# Write the timing view
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
puts "abstract: wrote $build/${design}_$corner.lib"

# Write the layout view
# Every layer up to the block's top routing layer is covered, so the top routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "abstract: wrote $build/$design.lef"
}
