# Scan swap: every flop becomes its scan twin, enabled by scan_en
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The synchronizers' first stages are swapped too. Their Q pins gain no load
# beyond the next flop's SCD pin, and stitching puts each one just ahead of its
# own second stage, so the metastable node stays short.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sky130_fd_sc_hd__(e?df)} $master_name {sky130_fd_sc_hd__s\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin $twin_name for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  dict incr swapped "$master_name -> $twin_name"
}
global_connect

dict for {swap count} $swapped {
  puts [format "scan swap %6d  %s" $count $swap]
}
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops"

write_db $::env(LAYOUT_DIR)/2_scan.odb
write_def $::env(LAYOUT_DIR)/2_scan.def
