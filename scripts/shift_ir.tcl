# Static IR drop in shift

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(SHIFT_IR_DATABASE)
set activity $::env(SHIFT_IR_ACTIVITY)
set scope $::env(SHIFT_IR_SCOPE)
set spef $::env(SHIFT_IR_SPEF)
set sources_file $::env(SHIFT_IR_SOURCES)
set block_powers $::env(SHIFT_IR_BLOCKS)
set out $::env(SHIFT_IR_OUT)

proc progress {text} {
  puts "shift_ir: $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL shift_ir: $text"
  flush stdout
  exit 1
}

proc read_text {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $what $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Check the inputs
foreach {path what} [list $database database $activity "activity file"] {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    fail "cannot read $what '$path'"
  }
}
if {![string match *.vcd $activity]} {
  fail "activity file $activity is not a VCD"
}
if {$spef ne "" && (![file isfile $spef] || ![file readable $spef])} {
  fail "cannot read parasitics $spef"
}

# Read the database
progress "reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read database $database: $message"
}
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {fls_part fls}} {
  fail "database $database holds $level, not fls_part or fls"
}
if {$out eq ""} {
  set out /var/cache/quthing-fls/shift_ir/$level
}
file mkdir $out
foreach name {results.txt power.rpt VDD.vsrc VSS.vsrc VDD.voltage.csv VSS.voltage.csv} {
  file delete -force $out/$name
}
set dbu [$block getDbUnitsPerMicron]
progress "$level: [llength [$block getInsts]] instances, results in $out"

# Read the level's share of the limit
# The limit holds at 1.25 times the workload. Drop is linear in current, so the drop at 1.25 times
# is the computed drop scaled by 1.25, against the share scaled the same way.
set load_factor 1.25
set limits [read_text $root/signoff/$level.limits.toml "limits file"]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> share_pct]} {
  fail "no ir_drop_pct in signoff/$level.limits.toml"
}
progress "share of the limit: $share_pct% at the workload, [format %.2f [expr {$share_pct * $load_factor}]]%\
  at $load_factor times"

# Sort the masters
# Hardened blocks get the power of their own shift run, and no Liberty view, so that nothing else
# counts for them.
set flavours {}
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    dict set flavours ${tag}VT 1
  } elseif {[string match fakeram* $master]} {
    dict lappend macros $master [$inst getName]
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend blocks $master [$inst getName]
  }
}

# Read feed points
# Without a list the partition is fed over its own supply pins, as sign-off feeds a block. The top
# is fed at the bumps that its sign-off configuration lists.
if {$sources_file eq "" && $level eq "fls"} {
  set sources_file $root/signoff/fls_bumps.toml
}
set feed {}
if {$sources_file ne ""} {
  progress "reading feed points from $sources_file"
  set text [read_text $sources_file "source list"]
  regsub -all -line {#.*$} $text {} text
  if {![regexp {\[power\.sources\]\s*\n(.*?)(?:\n\s*\[[A-Za-z]|$)} $text -> table]} {
    fail "no \[power.sources\] table in $sources_file"
  }
  set point {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]}
  set rest $table
  foreach {entry net list - - -} [regexp -all -inline "(\\w+)\\s*=\\s*\\\[((?:\\s*$point\\s*,?)*)\\s*\\\]" $table] {
    foreach {match layer x y} [regexp -all -inline $point $list] {
      dict lappend feed $net [list $layer $x $y]
    }
    set rest [string map [list $entry {}] $rest]
  }
  if {[string trim $rest] ne ""} {
    fail "unparsed text in the sources of $sources_file: [string range [string trim $rest] 0 60]"
  }
}

# Check feed points against the grid
set checked {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "no net $net in $database"
  }
  set top_level 0
  set boxes {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set routing [$layer getRoutingLevel]
      if {$routing > $top_level} {
        set top_level $routing
        set top_layer [$layer getName]
        set boxes {}
      }
      if {$routing == $top_level} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$top_level == 0} {
    fail "net $net has no grid in $database"
  }
  if {$sources_file eq ""} {
    set pins 0
    foreach bterm [$db_net getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
          incr pins [llength [$bpin getBoxes]]
        }
      }
    }
    if {$pins == 0} {
      fail "$net has no placed block pins to feed it, and no source list was given"
    }
    progress "$net fed over $pins block pin shapes"
    continue
  }
  if {![dict exists $feed $net] || [llength [dict get $feed $net]] == 0} {
    fail "$sources_file lists no feed points for $net"
  }
  foreach point [dict get $feed $net] {
    lassign $point layer x y
    if {$layer ne $top_layer} {
      fail "$net feed point ($x, $y) is on $layer, but the top of its grid is $top_layer"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_strap 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fail "$net feed point ($x, $y) lies on no $top_layer wire of $net"
    }
  }
  dict set checked $net [dict get $feed $net]
  progress "$net fed at [llength [dict get $feed $net]] points on $top_layer"
}

# Read hardened block power
# Each block instance takes the power given for its own name, else for its master, either as
# milliwatts or as the power_mw of its own level's results.
set given {}
foreach item $block_powers {
  if {![regexp {^([^=]+)=(.+)$} $item -> name value]} {
    fail "block power '$item' is not NAME=MW or NAME=RESULTS"
  }
  set origin "as given"
  set origin_level ""
  if {![string is double -strict $value]} {
    set block_results [read_text $value "block results"]
    if {![regexp -line {^# Shift IR drop of (\S+),} $block_results -> origin_level]
        || ![regexp -line {^power_mw\s+([0-9.eE+-]+)$} $block_results -> power]
        || ![regexp -line {^activity\s+(.+)$} $block_results -> origin_activity]} {
      fail "$value holds no power_mw of a shift run"
    }
    set origin "from $value, the $origin_level run on $origin_activity"
    set value $power
  }
  if {$value <= 0} {
    fail "block power '$item' is not positive"
  }
  dict set given $name [list $value $origin $origin_level]
}
dict for {name entry} $given {
  if {![dict exists $blocks $name] && [lsearch -exact [concat {*}[dict values $blocks]] $name] < 0} {
    fail "block power given for $name, which is no hardened block or block instance in $database"
  }
}

# Read typical views
# Sign-off takes power at the typical corner.
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
set libs {}
foreach flavour [dict keys $flavours] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} {
      fail "expected one TT view of $group $flavour, found [llength $found]"
    }
    lappend libs [lindex $found 0]
  }
}
foreach master [dict keys $macros] {
  lappend libs $lib_dir/$master.lib
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
progress "read [llength $libs] typical views for [join [dict keys $flavours] {, }]\
  and [llength [dict keys $macros]] macro types"

# Take the supply from the views
set stream [open [lindex $libs 0] rb]
if {[string match *.gz [lindex $libs 0]]} {
  zlib push gunzip $stream
}
set header [read $stream 20000]
close $stream
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $header -> supply]} {
  fail "no VDD voltage in [lindex $libs 0]"
}
progress "supply $supply V"

# Write feed points for the solver
dict for {net points} $checked {
  set stream [open $out/$net.vsrc w]
  foreach point $points {
    lassign $point layer x y
    puts $stream "$x, $y, 0.01, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $stream
  dict set checked $net $out/$net.vsrc
}

# Give every layer its resistance
# The platform leaves M8 and M9 at zero. They take sign-off's 0.01, above the extraction rules'
# 8.4e-3 and 8.9e-3, so the top reads the same upper grid as sign-off.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Read shift constraints
set sdc $root/sdc/${level}_shift.sdc
progress "reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# Read parasitics
if {$spef ne ""} {
  progress "reading parasitics $spef"
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }

  # Check that the parasitics fit the netlist
  # Dummy clock loads drive nothing, so a few drivers stay without parasitics.
  utl::teeStringBegin
  report_parasitic_annotation
  set annotation [utl::teeStringEnd]
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> bare]} {
    fail "no count of unannotated drivers after reading $spef"
  }
  set nets [llength [$block getNets]]
  if {$bare > 0.01 * $nets} {
    fail "$bare drivers of $nets nets have no parasitics in $spef"
  }
  progress "$bare drivers of $nets nets without parasitics"
} else {
  progress "no parasitics given, so wires are estimated from placement"
  estimate_parasitics -placement
}

# Check the clocks in the activity
# The shift clock must toggle in the file, no clock may run faster than its constraint, and the
# top's test clock must run at its own. A partition shifts in one slot, so its clock runs at a
# quarter of the test clock's rate.
set shift_clock [expr {$level eq "fls" ? "test_clk" : "clk"}]
set stream [open $activity]
set path {}
set codes {}
set timescale ""
set in_timescale 0
while {[gets $stream line] >= 0} {
  if {$in_timescale} {
    append timescale " $line"
  }
  if {[regexp {\$timescale(.*)} $line -> rest]} {
    set timescale $rest
    set in_timescale 1
  }
  if {$in_timescale && [regexp {\$end} $timescale]} {
    set in_timescale 0
  }
  if {[regexp {\$enddefinitions} $line]} {
    break
  }
  if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
    lappend path $name
  } elseif {[regexp {^\s*\$upscope} $line]} {
    set path [lrange $path 0 end-1]
  } elseif {[join $path /] eq $scope && [regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s} $line -> code name]} {
    dict set codes $name $code
  }
}
set first ""
while {[gets $stream line] >= 0} {
  if {[regexp {^#([0-9]+)} $line -> first]} {
    break
  }
}
close $stream
if {![regexp {([0-9]+)\s*(fs|ps|ns|us)} $timescale -> scale unit]} {
  fail "no timescale in $activity"
}
set unit_ps [expr {$scale * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1000000.0} $unit]}]
set stream [open $activity]
seek $stream [expr {max(0, [file size $activity] - 4000000)}]
set tail [read $stream]
close $stream
set times [regexp -all -inline -line {^#([0-9]+)} $tail]
if {$first eq "" || [llength $times] == 0} {
  fail "no time steps in $activity"
}
set window_ps [expr {([lindex $times end] - $first) * $unit_ps}]
progress "activity window of [format %.1f [expr {$window_ps / 1000.0}]] ns"
set rates {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set period_ps [expr {[sta::time_ui_sta [get_property $clock period]] * 1e12}]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] sources, not one port"
  }
  set port [get_full_name $sources]
  if {![dict exists $codes $port]} {
    fail "$activity has no signal $port under scope '$scope'"
  }

  # Count the port's changes, less its first value
  set code [dict get $codes $port]
  if {[catch {exec grep -c -x -F -e 0$code -e 1$code $activity} changes]} {
    set changes 0
  }
  set toggles [expr {$changes - 1}]
  if {$toggles < 2} {
    if {$name eq $shift_clock} {
      fail "$name does not toggle in $activity"
    }
    progress "$name stands still in the activity"
    dict set rates $name [list $sources 0]
    continue
  }
  set seen_ps [expr {2.0 * $window_ps / $toggles}]
  progress [format "%s runs at a period of %.1f ps in the activity, %.1f ps in the constraints" \
    $name $seen_ps $period_ps]
  if {$seen_ps < 0.99 * $period_ps} {
    fail "$name runs faster in $activity than its constraint"
  }
  if {$name eq "test_clk" && $seen_ps > 1.01 * $period_ps} {
    fail "test_clk runs slower in $activity than its constraint"
  }
  if {$seen_ps > 1.01 * $period_ps} {
    dict set rates $name [list $sources $seen_ps]
  }
}

# Give the clocks their simulated rates
# The power of a pin on a clock network follows its clock's period, whatever the activity file
# says, so a partition's clock would count at four times its rate in shift. A slower clock is
# therefore defined again at its simulated period, and a clock that stands still is held at 0.
# Gated branches below a clock, such as the top's slot clocks, still count at their root's rate.
dict for {name rate} $rates {
  lassign $rate sources seen_ps
  if {$seen_ps == 0} {
    set_case_analysis 0 $sources
  } else {
    set period [sta::time_sta_ui [expr {$seen_ps * 1e-12}]]
    create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]] $sources
  }
}

# Propagate clocks through the tree of a routed database
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
}

# Hold macro inputs still
# The macros are idle in shift, so a macro input that the activity file leaves out stands still.
set held 0
foreach master [dict keys $macros] {
  foreach name [dict get $macros $master] {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] eq "input"} {
        set_power_activity -pins $pin -activity 0 -duty 0
        incr held
      }
    }
  }
}
progress "$held macro input pins held still unless annotated"

# Read the activity
progress "reading activity $activity under scope '$scope'"
set start [clock seconds]
if {[catch {read_vcd -scope $scope $activity} message]} {
  fail "cannot read $activity: $message"
}
progress "read the activity in [expr {[clock seconds] - $start}] s"

# Count annotated pins
# Sign-off's power check asks the same share of pins from its workload.
set min_annotated_pct 95.0
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set counted 0
set annotated 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*([a-z_ ]+?)\s+([0-9]+)\s*$} $line -> source count]} {
    fail "unparsed line in the activity annotation: $line"
  }
  incr counted $count
  if {$source eq "vcd"} {
    incr annotated $count
  }
}
if {$counted == 0} {
  fail "the activity annotation counted no pins"
}
set annotated_pct [expr {100.0 * $annotated / $counted}]
progress "[format %.1f $annotated_pct]% of $counted pins annotated from $activity"
if {$annotated_pct < $min_annotated_pct} {
  fail "only [format %.1f $annotated_pct]% of pins take their activity from $activity under scope\
    '$scope', under $min_annotated_pct%"
}

# Report power
utl::teeStringBegin
report_power -digits 5
set power_report [utl::teeStringEnd]
set stream [open $out/power.rpt w]
puts $stream $power_report
close $stream
set rows {}
foreach line [split $power_report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
        -> group internal switching leakage total]} {
    dict set rows $group [expr {$total * 1e3}]
  }
}
if {![dict exists $rows Total] || ![dict exists $rows Macro]} {
  fail "no total or macro row in the power report"
}
set cell_mw [dict get $rows Total]
if {![string is double -strict $cell_mw] || !($cell_mw > 0.0 && $cell_mw < 1e4)} {
  fail "a power of $cell_mw mW is not credible"
}

# Add idle macro power
# Each macro counts 0.1 mW for shift on top of its Liberty power under the simulated activity, as
# sign-off adds its macro power to the Liberty figure.
set idle_macro_mw 0.1
set macro_count 0
foreach master [dict keys $macros] {
  foreach name [dict get $macros $master] {
    set_pdnsim_inst_power -inst $name -power [expr {$idle_macro_mw * 1e-3}]
    incr macro_count
  }
}

# Add hardened block power
set block_total_mw 0.0
foreach master [dict keys $blocks] {
  foreach name [dict get $blocks $master] {
    if {[dict exists $given $name]} {
      lassign [dict get $given $name] block_mw origin origin_level
    } elseif {[dict exists $given $master]} {
      lassign [dict get $given $master] block_mw origin origin_level
    } else {
      fail "no shift power given for block $name ($master)"
    }
    if {$origin_level ne "" && $origin_level ne $master} {
      fail "the power of $name ($master) comes $origin, not from a $master run"
    }
    set_pdnsim_inst_power -inst $name -power [expr {$block_mw * 1e-3}]
    set block_total_mw [expr {$block_total_mw + $block_mw}]
    progress "block $name ($master) counts $block_mw mW $origin"
  }
}
set total_mw [expr {$cell_mw + $macro_count * $idle_macro_mw + $block_total_mw}]
progress [format "power %.3f mW: cells and macro views %.3f mW (macros %.3f mW), %d idle macros\
  %.3f mW, blocks %.3f mW" $total_mw $cell_mw [dict get $rows Macro] $macro_count \
  [expr {$macro_count * $idle_macro_mw}] $block_total_mw]
progress "the solver's own total power line counts each macro and block at its added power alone,\
  but applies the current of its Liberty power as well"

# Solve each rail
set failures {}
set results [open $out/results.txt w]
puts $results "# Shift IR drop of $level, written by scripts/shift_ir.tcl"
puts $results "database $database"
puts $results "activity $activity"
puts $results "scope $scope"
puts $results "parasitics [expr {$spef eq "" ? "estimated" : $spef}]"
puts $results "sources [expr {$sources_file eq "" ? "block pins" : $sources_file}]"
puts $results "annotated_pct [format %.2f $annotated_pct]"
puts $results "power_mw [format %.4f $total_mw]"
puts $results "share_pct $share_pct"
foreach net {VDD VSS} {
  progress "solving $net"
  set start [clock seconds]
  set options [list -net $net -voltage_file $out/$net.voltage.csv]
  if {[dict exists $checked $net]} {
    lappend options -vsrc [dict get $checked $net]
  }
  utl::teeStringBegin
  set status [catch {analyze_power_grid {*}$options} message]
  set report [utl::teeStringEnd]
  if {$status} {
    fail "analyze_power_grid on $net: $message"
  }
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $report -> drop]
      || ![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)\s*V} $report -> solved_supply]} {
    fail "no supply or worst drop in the report of $net"
  }
  if {abs($solved_supply - ($net eq "VDD" ? $supply : 0.0)) > 1e-3} {
    fail "$net was solved at $solved_supply V"
  }

  # Find the worst cell pin
  # The report gives three digits. The drop is worst at a cell pin, so the voltage file gives
  # it to the microvolt, and the larger of the two figures is kept.
  set stream [open $out/$net.voltage.csv]
  gets $stream
  set worst_pin ""
  set pin_drop -1.0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      fail "unparsed line in $out/$net.voltage.csv: $line"
    }
    lassign $fields instance terminal layer x y voltage
    set here [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$here > $pin_drop} {
      set pin_drop $here
      set worst_pin "$instance/$terminal at ($x, $y) on $layer"
    }
  }
  close $stream
  if {$worst_pin eq ""} {
    fail "no cell pins in $out/$net.voltage.csv"
  }
  set drop [expr {max($drop, $pin_drop)}]
  progress "$net worst at $worst_pin"
  set drop_mv [expr {$drop * 1e3}]
  set drop_pct [expr {100.0 * $drop / $supply}]
  set loaded_pct [expr {$drop_pct * $load_factor}]
  set loaded_share [expr {$share_pct * $load_factor}]
  set verdict [expr {$drop_pct <= $share_pct ? "PASS" : "FAIL"}]
  set line [format "%s %s worst drop %.3f mV, %.3f%% of %.2f V; at %.2f times %.3f mV, %.3f%% against\
    a share of %.2f%% (%.2f%% at the workload)" $verdict $net $drop_mv $drop_pct $supply $load_factor \
    [expr {$drop_mv * $load_factor}] $loaded_pct $loaded_share $share_pct]
  puts $line
  puts $results "[string tolower $net]_drop_mv [format %.4f $drop_mv]"
  puts $results "[string tolower $net]_drop_pct [format %.4f $drop_pct]"
  puts $results "[string tolower $net]_loaded_drop_pct [format %.4f $loaded_pct]"
  puts $results "[string tolower $net]_worst_pin $worst_pin"
  puts $results "[string tolower $net]_verdict $verdict"
  progress "$net solved in [expr {[clock seconds] - $start}] s"
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s drops %.3f%% at %.2f times, over its share of %.2f%%" $net $loaded_pct \
      $load_factor $loaded_share]
  }
}
close $results

# Give the verdict
if {[llength $failures] > 0} {
  fail "$level: [join $failures {; }]"
}
puts "PASS shift_ir: $level within its share on both rails"
