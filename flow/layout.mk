# Layout of aldan_scp up to detailed placement, with the tool commands of tools/tools.mk

LAYOUT_DIR    ?= build/layout
SYNTH_NETLIST ?= build/synth/aldan_scp.v
FUNC_SDC      ?= constraints/func.sdc
FLOW_DIR      := flow

LAYOUT_KIT    := $(PDK_ROOT)/sky130A/libs.ref
LAYOUT_SRAMS  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
TECH_LEF      ?= $(LAYOUT_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF      ?= $(LAYOUT_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
LAYOUT_CELL_LEF := $(LAYOUT_DIR)/lef/sky130_fd_sc_hd.lef
CELL_LIBERTY  ?= $(LAYOUT_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBERTY  ?= $(LAYOUT_SRAMS:%=$(LAYOUT_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
SRAM_LEFS     := $(LAYOUT_SRAMS:%=$(LAYOUT_DIR)/lef/%.lef)

# outline and macros; the outline, the macro gap and the coefficient SRAM's slot
# are settings of each configuration (flow/config)
CORE_ASPECT_RATIO := 0.5
CORE_MARGIN       := 20
WEST_STRIP        := 200
# Routing room between the lane strip and the trims' write pins, where the lane
# write sides, the pin buffers and the trims' write nets meet.
TRIM_SEAM         := 40
TRIM_CHANNEL      := 60
EDGE_KEEPOUT      := 40
MACRO_HALO        := 10
SRAM_ROW_GRID     := 6.9
SRAM_ROW_OFFSET   := 0.8
TAP_DISTANCE      := 14

# pins and routing layers
PIN_PITCH_TRACKS  := 4
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met4

# power grid
PDN_RING_WIDTH   := 5
PDN_RING_SPACING := 2
PDN_RING_OFFSET  := 2
PDN_STRAP_WIDTH  := 1.6

# scan
SCAN_CHAINS   := 8

# Spare-cell groups, placed after detailed placement: one a unit, the rest by
# the units' cell counts, and the extra groups where change 1 needed the most
# cells. A unit under SPARE_MIN_UNIT_CELLS (a reset synchronizer) gets none.
# Each unit in SPARE_REGIONS has its first group among its cells in that region.
# SPARE_PADDED names the other cells that the flow pads by a site on each side,
# as it pads the tie cell, and a net with more pins than SPARE_FANOUT_LIMIT
# passes no unit on to its cells. A spare xor2_2 abutting a tap or an inv_1 on
# its west side broke ct.2 (mcon spacing) at sign-off, so it is padded too.
SPARE_CELLS          := $(addprefix sky130_fd_sc_hd__,inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 xor2_2 \
  a21oi_2 o21ai_2 buf_4 sdfrtp_1)
SPARE_TIE            := sky130_fd_sc_hd__conb_1
SPARE_TIE_PIN        := LO
# inputs tied to the tie cell's other output, as cell:pin
SPARE_TIE_HIGH       := xor2_2:B
SPARE_TIE_HIGH_PIN   := HI
SPARE_PADDED         := sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__xor2_2
SPARE_GROUPS         := 40
SPARE_EXTRA          := u_regs 2 u_dac 2
SPARE_REGIONS        := u_lane0 lane_write_0 u_lane1 lane_write_1 u_lane2 lane_write_2 u_lane3 lane_write_3
SPARE_MIN_UNIT_CELLS := 20
SPARE_FANOUT_LIMIT   := 16

LAYOUT_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO FIXED_CORE CORE_MARGIN WEST_STRIP TRIM_SEAM TRIM_CHANNEL EDGE_KEEPOUT \
  MACRO_GAP COEF_SLOT LINE_ORIENT CHANNEL_BLOCKAGES MIDDLE_BAND MACRO_HALO SRAM_ROW_GRID SRAM_ROW_OFFSET TAP_DISTANCE PIN_PITCH_TRACKS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_STRAP_WIDTH PDN_STRAP_PITCH \
  PLACE_DENSITY SCAN_CHAINS SPARE_CELLS SPARE_TIE SPARE_TIE_PIN SPARE_TIE_HIGH SPARE_TIE_HIGH_PIN SPARE_PADDED SPARE_GROUPS SPARE_EXTRA SPARE_REGIONS \
  SPARE_MIN_UNIT_CELLS SPARE_FANOUT_LIMIT
LAYOUT_ENV = DESIGN=aldan_scp FLOW_DIR=$(FLOW_DIR) LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  FUNC_SDC=$(FUNC_SDC) TECH_LEF=$(TECH_LEF) CELL_LEF=$(LAYOUT_CELL_LEF) CELL_LIBERTY=$(CELL_LIBERTY) \
  SRAM_LEFS='$(SRAM_LEFS)' SRAM_LIBERTY='$(SRAM_LIBERTY)' $(foreach name,$(LAYOUT_SETTINGS),$(name)='$($(name))')

# Runs a stage with its log and run time: $(call layout_stage,NAME,COMMAND)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if $(LAYOUT_ENV) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt; \
	else \
	  tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# Each stage depends on a content stamp of its inputs (content_stamp and FORCE
# come from the Makefile).
.PHONY: floorplan place check-floorplan placement-picture spare-picture

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/4_detail.odb
placement-picture: $(PLACEMENT_PICTURE)

# The kit's SRAM LEFs have no antenna values, so the run-time copies give every
# input pin a gate area, and the router protects the nets into them.
$(LAYOUT_DIR)/lef/%.lef: $(LAYOUT_KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The kit's cell LEF gives the antenna diode's pin a gate area besides its
# diffusion. Counted so, the router's check passed nets that sign-off's count,
# without that gate area, found over the limit. The run-time copy drops it.
$(LAYOUT_CELL_LEF): $(CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO /{cell=$$2} cell == "sky130_fd_sc_hd__diode_2" && /ANTENNAGATEAREA/ {dropped++; next} {print} \
	  END {if (dropped != 1) {print "diode gate areas dropped: " dropped > "/dev/stderr"; exit 1}}' $< > $@.tmp
	mv $@.tmp $@

$(LAYOUT_DIR)/stamps/plan: FORCE | $(SYNTH_NETLIST) $(SRAM_LEFS) $(LAYOUT_CELL_LEF)
	$(call content_stamp,$(SYNTH_NETLIST) $(SRAM_LEFS) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/layout.mk \
	  $(FLOW_DIR)/config/$(CONFIGURATION).mk)

$(LAYOUT_DIR)/plan.tcl: $(LAYOUT_DIR)/stamps/plan
	@echo "layout: plan"
	@$(LAYOUT_ENV) $(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEF) \
	  $(SRAM_LEFS:%=--lef %) --output $@

$(LAYOUT_DIR)/stamps/1_floorplan: FORCE | $(LAYOUT_DIR)/plan.tcl $(SRAM_LIBERTY)
	$(call content_stamp,$(SYNTH_NETLIST) $(LAYOUT_DIR)/plan.tcl $(SRAM_LIBERTY) $(LAYOUT_CELL_LEF) $(FLOW_DIR)/floorplan.tcl \
	  $(FLOW_DIR)/libraries.tcl)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/stamps/1_floorplan
	$(call layout_stage,1_floorplan,$(PNR) $(FLOW_DIR)/floorplan.tcl)

$(LAYOUT_DIR)/stamps/2_scan: FORCE | $(LAYOUT_DIR)/1_floorplan.odb
	$(call content_stamp,$(LAYOUT_DIR)/1_floorplan.odb $(FLOW_DIR)/scan_swap.tcl)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/stamps/2_scan
	$(call layout_stage,2_scan,$(PNR) $(FLOW_DIR)/scan_swap.tcl)

$(LAYOUT_DIR)/stamps/3_place: FORCE | $(LAYOUT_DIR)/2_scan.odb
	$(call content_stamp,$(LAYOUT_DIR)/2_scan.odb $(FUNC_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  $(FLOW_DIR)/netlist_query.tcl)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/stamps/3_place
	$(call layout_stage,3_place,$(PNR) $(FLOW_DIR)/place.tcl)

$(LAYOUT_DIR)/stamps/4_detail: FORCE | $(LAYOUT_DIR)/3_place.odb
	$(call content_stamp,$(LAYOUT_DIR)/3_place.odb $(FUNC_SDC) $(FLOW_DIR)/detail.tcl $(FLOW_DIR)/spares.tcl \
	  $(FLOW_DIR)/layout.mk)

$(LAYOUT_DIR)/4_detail.odb: $(LAYOUT_DIR)/stamps/4_detail
	$(call layout_stage,4_detail,$(PNR) $(FLOW_DIR)/detail.tcl)

$(LAYOUT_DIR)/stamps/picture: FORCE | $(LAYOUT_DIR)/4_detail.odb
	$(call content_stamp,$(LAYOUT_DIR)/4_detail.def $(FLOW_DIR)/picture.tcl)

$(PLACEMENT_PICTURE): $(LAYOUT_DIR)/stamps/picture
	$(call layout_stage,picture,QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) $(FLOW_DIR)/picture.tcl)

check-floorplan: $(LAYOUT_DIR)/4_detail.odb
	@$(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(LAYOUT_DIR)/4_detail.def --settings $(FLOW_DIR)/layout.mk \
	  --settings $(FLOW_DIR)/config/$(CONFIGURATION).mk \
	  --chains $(LAYOUT_DIR)/scan_chains.json --cell-lef $(CELL_LEF) $(SRAM_LEFS:%=--lef %)

# spare-cell groups on the placed layout
SPARE_PICTURE := runs/$(CONFIGURATION)_spares.png

spare-picture: $(LAYOUT_DIR)/4_detail.odb
	$(PYTHON) scripts/spare_picture.py --def $(LAYOUT_DIR)/4_detail.def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) \
	  --strip $(shell expr $(WEST_STRIP) - $(MACRO_HALO)) --title "$(CONFIGURATION), spare-cell groups after detailed placement" \
	  --output $(SPARE_PICTURE)
