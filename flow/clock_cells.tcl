# Timing repair moves cells along late paths and off the supply rails that sag
# most. On the main outline with the RTL after release 1.5 it took two leaf
# buffers of core_clk 220 and 150 um away from their registers, onto a builder
# net that then read 0.61 ns at ss against the 0.5 ns limit. The clock trees'
# cells (every driver of a clock net) are held FIRM through the repairs, and
# given back after them.
proc hold_clock_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        break
      }
    }
  }
  puts "clock cells held for the repairs: [llength $held]"
  return $held
}
proc release_clock_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
