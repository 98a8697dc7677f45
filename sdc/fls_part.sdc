# Lookup partition constraints

# Set outside delays in ps, from the mean clock arrival at the registers
# A top register drives its output pin about 110 ps after its clock at the slow
# corner, a repeated wire on M5 to M7 adds about 1.1 ps per um there, and the
# 100 ps skew limit between the levels is added to every budget.
# The level registers stand in the 10 um gap beside the pins (110 + 35 + 100,
# rounded up).
set beside_input 300
# The configuration decoder, the credit return and the reset synchronizer are
# up to about 200 um away (110 + 220 + 100, rounded up).
set centre_input 450
# The centre registers are about 120 um away and decode and count the unicast
# increments on the way in, so the top keeps most of the cycle (135 + 450 + 65
# setup + 100), which leaves the partition 326 ps from clock to pin.
set centre_output 750
# Headers keep the top's budget and cross a northern partition on M7 for about
# 150 um to reach a southern one (500 + 60 + 40 buffer + 100 skew, or 1000 +
# 200 while shifting).
set header_delay 700
set header_shift_delay 1200
# Scan ports keep the top's 1000 ps and run up to 270 um from the south edge to
# a northern partition (1000 + 300).
set scan_delay 1300

# Create the clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drive inputs and load outputs
# A timing view would count an input's driving cell into its arcs, so the flow sets
# skip_input_drivers while it writes the views and sets each input's slew itself.
if {![info exists ::skip_input_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Find the reference register
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budget headers, north edge
if {$mode eq "shift"} {
    set header_delay $header_shift_delay
}
set_input_delay {*}$core -max $header_delay [get_ports {hdr_valid* hdr_data*}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid* hdr_data*}]
set_output_delay {*}$core -max $header_delay [get_ports hdr_ready*]
set_output_delay {*}$core -min 0 [get_ports hdr_ready*]

# Budget levels and eligibility, inner edge
set_input_delay {*}$core -max $beside_input [get_ports {level* eligible*}]
set_input_delay {*}$core -min 0 [get_ports {level* eligible*}]

# Budget the centre's signals, inner edge
set centre_inputs [get_ports {rst_sync_n part_index* tbl_* mcr_credit*}]
set centre_outputs [get_ports {pick_* mcr_valid* mcr_group* mcr_src* mcr_tag*}]
set_input_delay {*}$core -max $centre_input $centre_inputs
set_input_delay {*}$core -min 0 $centre_inputs
set_output_delay {*}$core -max $centre_output $centre_outputs
set_output_delay {*}$core -min 0 $centre_outputs

# Budget scan ports, inner edge
# The chains carry data only in shift mode. In the other modes the scan ports
# take the centre's budgets, which are stricter than the shift budget.
if {$mode eq "shift"} {
    set scan_input $scan_delay
    set scan_output $scan_delay
} else {
    set scan_input $centre_input
    set scan_output $centre_output
}
set_input_delay {*}$core -max $scan_input [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_output [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
