# Setup and hold repair against the built trees, at ss and ff in every mode
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/5_tree.odb
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
source $::env(FLOW_DIR)/wire_rc.tcl
apply_wire_rc ss
estimate_parasitics -placement

# Gray crossings: the source nets of the synchronizers' first stages that the
# constraints bound with set_max_delay, by bus (first stages whose names differ
# in a bit index alone). The repairs here had put PRBS count bits behind a
# buffer that also drove the next scan flop, which took up to 0.27 ns of a
# bit's 2.0 ns bound and spread the bus, so these nets are held out of every
# repair from here on. The detail stage buffered some of them while their
# first stages still sat by their readers, up to 1.1 mm away. The tree stage
# has since gathered each bus beside its registers, so those buffers go first.
set block [ord::get_db_block]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set buses {}
foreach inst [$block getInsts] {
  set input [$inst findITerm D]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || ![regsub {\\?\[[0-9]+\\?\]} [$inst getName] {[*]} bus]} {
    continue
  }
  set buffers {}
  set driver [net_driver [$input getNet]]
  while {$driver ne "NULL" && [regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    lappend buffers [$driver getInst]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set ends [find_timing_paths -to [sta::db_to_sta_pin $input] -path_delay max]
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    dict lappend buses $bus [list $input $buffers]
  }
}
set crossing_inputs {}
set stale_buffers {}
dict for {bus bits} $buses {
  if {[llength $bits] > 1} {
    foreach bit $bits {
      lassign $bit input buffers
      lappend crossing_inputs $input
      lappend stale_buffers {*}$buffers
    }
  }
}
set stale_buffers [lsort -unique $stale_buffers]
if {[llength $stale_buffers]} {
  remove_buffers [lmap inst $stale_buffers {sta::db_inst_to_sta $inst}]
}
set crossing_nets [lsort -unique [lmap input $crossing_inputs {$input getNet}]]

# The scan chain's connection from each source gets a buffer of its own beside
# the register, so that repairs act on the scan-only net. Bit 9 of each PRBS
# count drives the chain's next flop 250 to 310 um away, and with that wire on
# its held net the crossing read +0.24 ns against the bound.
set scan_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set scan_buffers 0
foreach net $crossing_nets {
  set scan_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads]} {
    incr scan_buffers
    set buffer [odb::dbInst_create $block $scan_buffer_master crossing_scan_buffer_$scan_buffers]
    set scan_net [odb::dbNet_create $block crossing_scan_net_$scan_buffers]
    foreach iterm $scan_loads {
      $iterm disconnect
      $iterm connect $scan_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $scan_net
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
  }
  $net setDoNotTouch 1
}
puts "Gray crossings: [llength $crossing_nets] source nets held, [llength $stale_buffers] earlier buffers\
  taken out, $scan_buffers scan buffers"
estimate_parasitics -placement
source $::env(FLOW_DIR)/scan_enable.tcl

# The modes are read in a session of their own, so that nothing read before the
# tree stays behind in them.
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
file mkdir $::env(LAYOUT_DIR)/reports
set report_file $::env(LAYOUT_DIR)/reports/6_repair.txt
file delete $report_file
report_scenes "clock trees" $report_file

# slew and load first, then setup and hold
source $::env(FLOW_DIR)/clock_cells.tcl
set clock_cells [hold_clock_cells]
tighten_slew_limit $::env(ROUTE_MAX_SLEW)
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Capture mode times the Gray crossings as core_clk paths, and the read
# pointers' first stages need hold delay there. Their source nets are free for
# this repair alone, since a hold buffer drives only the pins that need it. The
# SRAM pin stages' nets stay held (the detail stage), so hold delay for those
# pins goes ahead of the feed.
foreach net $crossing_nets {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach net $crossing_nets {
  $net setDoNotTouch 1
}

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
release_clock_cells $clock_cells
check_placement -verbose
estimate_parasitics -placement
report_scenes "repaired" $report_file
report_checks -scenes func_ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes func_ff -path_delay min -group_path_count 3 -format full_clock_expanded

write_db $::env(LAYOUT_DIR)/6_repair.odb
write_def $::env(LAYOUT_DIR)/6_repair.def
