# Floorplan: outline, macros, taps, power grid and pins
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

# outline from the floorplan plan
source $::env(LAYOUT_DIR)/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
make_tracks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros by master and hierarchical name
set block [ord::get_db_block]
set roles {
  trim0 {sky130_sram_1kbyte_1rw1r_32x256_8 {^u_lane0[./]u_trim[./]u_ram$}}
  trim1 {sky130_sram_1kbyte_1rw1r_32x256_8 {^u_lane1[./]u_trim[./]u_ram$}}
  trim2 {sky130_sram_1kbyte_1rw1r_32x256_8 {^u_lane2[./]u_trim[./]u_ram$}}
  trim3 {sky130_sram_1kbyte_1rw1r_32x256_8 {^u_lane3[./]u_trim[./]u_ram$}}
  line  {sky130_sram_2kbyte_1rw1r_32x512_8 {^u_notch[./]u_line[./]u_ram$}}
  coef  {sky130_sram_2kbyte_1rw1r_32x512_8 {^u_eq[./]u_coef[./]u_ram$}}
  table {sky130_sram_1kbyte_1rw1r_8x1024_8 {^u_gain[./]u_table[./]u_ram$}}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != [dict size $roles]} {
  error "expected [dict size $roles] macros, found [llength $macros]"
}
dict for {role match} $roles {
  lassign $match master pattern
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $role: [llength $found] instances of $master match $pattern"
  }
  lassign $macro_slot($role) x y orient
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orient -exact
  [lindex $found 0] setPlacementStatus FIRM
  puts "macro $role [[lindex $found 0] getName] at $x $y $orient"
}

# The channels between the trim SRAMs stay free of cells in global placement,
# so that their mouths do not overflow in global routing.
foreach box $channel_blockages {
  lassign $box llx lly urx ury
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]]
  $blockage setSoft
}

# taps, rows cut around the macros
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# supplies
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$} -power
add_global_connection -net vccd1 -pin_pattern {^vccd1$} -power
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$} -ground
add_global_connection -net vssd1 -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power vccd1 -ground vssd1

# power grid
set ring_width $::env(PDN_RING_WIDTH)
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core_grid -starts_with POWER
add_pdn_ring -grid core_grid -layers {met4 met5} -widths $ring_width -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# the core's met5 straps run over the SRAMs, which block met1 to met4 only
define_pdn_grid -macro -name sram_grid -cells {^sky130_sram_} -halo $halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen -dont_add_pins

# supply pins on the north and south sides of the met5 ring
set met5 [[ord::get_db_tech] findLayer met5]
lassign [list [ord::microns_to_dbu [lindex $core_area 1]] [ord::microns_to_dbu [lindex $core_area 3]]] core_bottom core_top
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set sides 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5 || [$wire isVia]} {
        continue
      }
      if {[$wire yMax] <= $core_bottom || [$wire yMin] >= $core_top} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr sides
      }
    }
  }
  if {$sides != 2} {
    error "$net_name: $sides ring sides on met5 outside the core, expected 2"
  }
}

# signal pins by interface
foreach entry $pin_plan {
  lassign $entry name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# the buffers that synthesis put at the SRAM address and mask pins stay
set kept 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(addr|wmask)} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
}
puts "SRAM pin buffers kept: $kept"

report_design_area
write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
