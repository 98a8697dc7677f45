# Clock tree procedures

# Return the timing pin of a database pin
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Name the slot root that drives a clock net
# The walk goes back through buffers, inverters, gates and the tree builder's clones to the root mux
# of a slot (slot0 to slot3) or of the link status clock (ls). A net fed from a port gives own.
proc clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return own
    }
    set name [$driver getName]
    if {[regexp {gen_slot\\?\[([0-9]+)\\?\]\.u_root_mux} $name -> slot]} {
      return slot$slot
    }
    if {[string match *u_ls_root_mux* $name]} {
      return ls
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  fail "no clock root found above net [$net getName]"
}
