# Clock roots and net sources, for regions and scan stitching

# The port or clock mux at the root of a clock net, through buffers and gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_\d+$} $master -> kind]} {
      set input [expr {[string match *dlclkp $kind] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      continue
    }
    return [$inst getName]
  }
  error "clock net [$net getName] is deeper than 64 cells"
}

# The cell that drives a net, through buffers and inverters: a flop, port,
# constant or logic.
proc net_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return constant
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      return [list flop [$inst getName]]
    }
    if {[regexp {__conb_} [$master getName]]} {
      return constant
    }
    if {![regexp {__(clk)?(buf|inv)_} [$master getName]]} {
      return logic
    }
    set net [[$inst findITerm A] getNet]
  }
  return logic
}
