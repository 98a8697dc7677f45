# Quthing-FLS top constraints

# Create clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ls_clk -period 4000 [get_ports ls_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {clk ls_clk}]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk ls_clk test_clk}]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drive inputs and load outputs
# A timing view would count an input's driving cell into its arcs, so the flow sets
# skip_input_drivers while it writes the views and sets each input's slew itself.
if {![info exists ::skip_input_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Limit slew on every pin
# The partition's Liberty view sets no slew limit on its pins, so without a limit on the design the
# flow's repair left 374 partition input pins over the cells' 320 ps on run T19's global routes (230
# headers of the southern partitions, up to 759.1 ps, and 144 table write pins). With this limit the
# global route stage on T19's tree left one pin 1.4 ps over, no overflow and -5.2 ps of setup (T21).
set_max_transition 320 [current_design]

# Find the reference registers
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
if {$mode eq "shift"} {
    set core $test
    set link $test
} else {
    set core [at_mean_arrival clk]
    set link [at_mean_arrival ls_clk]
}

# Set budgets in ps, all of them 1000 ps against test_clk while shifting
if {$mode eq "shift"} {
    array set budget {header 1000 pick 1000 dequeue 1000 config 1000 link 1000}
} else {
    array set budget {header 500 pick 445 dequeue 555 config 390 link 1600}
}

proc input_budget {reference budget ports} {
    set_input_delay {*}$reference -max $budget $ports
    set_input_delay {*}$reference -min 0 $ports
}

proc output_budget {reference budget ports} {
    set_output_delay {*}$reference -max $budget $ports
    set_output_delay {*}$reference -min 0 $ports
}

# Budget headers, north edge
input_budget $core $budget(header) [get_ports {hdr_valid* hdr_data*}]
output_budget $core $budget(header) [get_ports hdr_ready*]

# Budget picks and multicast outputs, south edge
output_budget $core $budget(pick) [get_ports {pick_* mc_*}]

# Budget dequeue strobes and backpressure, east edge
input_budget $core $budget(dequeue) [get_ports {deq_strobe* bp_stop*}]

# Budget configuration, east edge
input_budget $core $budget(config) [get_ports {cfg_valid cfg_data*}]
output_budget $core $budget(config) [get_ports cfg_ready]

# Budget link status, west edge
input_budget $link $budget(link) [get_ports ls_up*]

# Budget scan chains, south edge
input_budget $test 1000 [get_ports scan_in*]
output_budget $test 1000 [get_ports scan_out*]

if {$mode ne "shift"} {
    # Bound the chain ends to one test_clk period from their launch instead of
    # timing them against clk. Scan data moves only in shift mode, where they
    # are timed with hold.
    set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 2500 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}

# Launch each reset from its domain's clock edge, only so that every timer
# counts its synchronizer as constrained.
input_budget $core 0 [get_ports rst_n]
input_budget $link 0 [get_ports ls_rst_n]

# Bound each asynchronous reset to one core cycle from its port into the
# two-flop synchronizers. These take the reset at any time, so hold is not
# checked.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ls_rst_n}]
set_false_path -hold -from [get_ports {rst_n ls_rst_n}]

if {$mode ne "shift"} {
    # Bound each link status bit and the sample toggle to one core cycle into
    # its two-flop synchronizer. The bits are independent levels, so their skew
    # needs no tighter bound. In shift mode both sides run on test_clk.
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks ls_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ls_clk] -to [get_clocks clk]

    # Bound the capture count into the link status capture controller to one
    # link status cycle. The count is loaded only by the scan chains in shift
    # mode, when both sides run on test_clk, and holds still in every other
    # mode, so hold is not checked.
    set_max_delay 4000 -ignore_clock_latency -from [get_cells capture_count*] -to [get_clocks ls_clk]
    set_false_path -hold -from [get_cells capture_count*] -to [get_clocks ls_clk]

    # Bound the lockup latch of chain 67 to one link status cycle, with no
    # hold check. It passes the last slot 0 scan bit to the first link status
    # flop, which takes it only while shifting, when both sides run on
    # test_clk. The latch exists from scan insertion on.
    set lockup [get_cells -quiet scan_lockup_67]
    if {[llength $lockup] > 0} {
        set_max_delay 4000 -ignore_clock_latency -from $lockup -to [get_clocks ls_clk]
        set_false_path -hold -from $lockup -to [get_clocks ls_clk]
    }
}
