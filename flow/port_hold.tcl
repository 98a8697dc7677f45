# Port hold against sign-off's reference registers

# Move each port's minimum input delay to sign-off's reference
# The constraints reference every port budget to the register nearest the clock's mean arrival
# (at_mean_arrival). Sign-off times one corner a session and so takes the register nearest that
# corner's mean; the flow's sessions load both corners and take the register nearest both means at
# once, which at the fast corner may arrive later than the mean. On run T35 the flow read +8.0 ps
# of fast hold from hdr_data[851] to u_part2/hdr_data[83] in capture, and sign-off -0.35 ps: its
# reference arrived 8.3 ps earlier at FF. For each clock this adds a second minimum input delay on
# every port that the constraints reference to it, earlier by the flow's reference register's
# largest lead over the mean at any corner, so that hold repair sees the earlier arrival. The
# maximum delays stay as they are. Returns the shift in ps per clock.
proc add_port_hold_margin {build} {
  # Find each clock's reference register and how far it lies after the mean
  set shifts [dict create]
  foreach clock [sta::all_clocks] {
    lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
    if {![dict size $means]} {
      continue
    }
    foreach key [array names ::clock_arrival::chosen "$name,*"] {
      set reference [sta::get_full_name $::clock_arrival::chosen($key)]
      set lead 0.0
      dict for {pin corners} $pins {
        if {[sta::get_full_name $pin] ne $reference} {
          continue
        }
        dict for {corner time} $corners {
          set lead [expr {max($lead, [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]])}]
        }
      }
      dict set shifts $name [list $reference $lead]
    }
  }

  # Read the minimum input delays that the constraints set
  set sdc $build/port_hold.sdc
  write_sdc -no_timestamp $sdc
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  file delete $sdc

  # Add each one again, earlier by its clock's shift
  set added 0
  foreach line $lines {
    if {![regexp {^set_input_delay\s+(\S+)\s+(.*)$} $line -> value rest] || \
        ![regexp {\s-min\s} " $rest "] || \
        ![regexp {\-clock \[get_clocks (?:\{([^\}]+)\}|([^\]\s]+))\]} $rest -> clock clock_word] || \
        ![regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $rest -> reference reference_word]} {
      continue
    }
    append clock $clock_word
    append reference $reference_word
    if {![dict exists $shifts $clock]} {
      fail "port hold: no reference register measured for clock $clock"
    }
    lassign [dict get $shifts $clock] chosen lead
    if {$chosen ne $reference} {
      fail "port hold: input delay on $clock references $reference, the constraints chose $chosen"
    }
    if {$lead <= 0} {
      continue
    }
    if {![regexp {\s-add_delay\s} " $rest "]} {
      set rest "-add_delay $rest"
    }
    eval set_input_delay [expr {$value - $lead}] $rest
    incr added
  }
  dict for {clock shift} $shifts {
    puts "port hold: $clock references [lindex $shift 0], [format %.1f [lindex $shift 1]] ps after\
      the mean at its latest corner; ports' minimum input delays moved earlier by that"
  }
  puts "port hold: $added minimum input delays added"
  return $shifts
}

# Worst hold slack at one corner against sign-off's reference registers
# A path from an input port gets back its clock's shift, so that the figure reads the port at the
# reference register that the constraints name, as sign-off does, and the shift stays a margin of
# the repair alone. Only paths within the largest shift of the worst are read.
proc reference_hold_wns {corner shifts} {
  set largest 0.0
  dict for {clock shift} $shifts {
    set largest [expr {max($largest, [lindex $shift 1])}]
  }
  set limit [expr {[sta::worst_slack -corner $corner -min] + $largest}]
  set worst [sta::worst_slack -corner $corner -min]
  if {$largest <= 0} {
    return $worst
  }
  set worst INF
  foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    if {[get_ports -quiet [get_full_name $start]] ne "" && $clock ne ""
        && [dict exists $shifts [get_name $clock]]} {
      set slack [expr {$slack + [lindex [dict get $shifts [get_name $clock]] 1]}]
    }
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
