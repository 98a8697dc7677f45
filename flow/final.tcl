# Final layout

source [file dirname [info script]]/corners.tcl

# Read routing and constraints
read_db $build/7_eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set reports $build/reports

# Fill rows
# Every flavour needs its own fillers, since a gap takes the implant of the cells beside it.
set fillers {}
foreach lef $::env(STDCELL_LEFS) {
  regexp {_28_([A-Z]+)_1x_} $lef -> tag
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Connect supplies of fillers
global_connect
check_supplies

# Save
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL)] $build/final.v

# Stream to GDS
# Every path is absolute, since the DEF reader looks for relative LEF paths in the DEF's folder and
# makes an empty dummy of a macro that it does not find, which puts mirrored copies one width to
# the left (run T8's partitions 1 and 3).
set gds_files {}
foreach lef $::env(STDCELL_LEFS) {
  lappend gds_files [regsub {/lef/(.*)_1x_(.*)\.lef$} $lef {/gds/\1_\2.gds}]
}
lappend gds_files {*}$::env(BLOCK_GDS)
set gds_files [lmap file $gds_files {file normalize $file}]
set lef_files [lmap file [concat $::env(TECH_LEF) $::env(STDCELL_LEFS) $::env(MACRO_LEFS) \
  $::env(BLOCK_LEFS)] {file normalize $file}]
exec klayout -zz -rd tech_file=$platform/KLayout/asap7.lyt -rd def_file=$build/final.def \
  -rd lef_files=[join $lef_files " "] -rd gds_files=[join $gds_files " "] -rd black_boxes=$::env(MACROS) \
  -rd top_cell=$::env(DESIGN_TOP) -rd out_file=$build/final.gds \
  -r [file dirname [info script]]/stream.py >@ stdout 2>@ stderr

# Draw layout
save_image -web -width 1600 $reports/final.png

# Report timing on extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_paths final
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $reports/final_paths_$corner.rpt
}
set file [open $reports/final_stat.txt w]
write_slacks $file
write_hold_buffers $file
write_arrivals $file
puts $file "gds [file size $build/final.gds] bytes"
close $file
puts "final: [exec cat $reports/final_stat.txt]"
