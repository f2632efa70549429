# Clock trees, routing, fill, GDS and our own layout figures, after detailed placement

FAST_CELL_LIBERTY ?= $(LAYOUT_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SHIFT_SDC         ?= constraints/shift.sdc
CAPTURE_SDC       ?= constraints/capture.sdc

# clock trees, times in ns
CLOCK_TRUNK_CELL   := sky130_fd_sc_hd__clkbuf_16
CLOCK_TRUNK_STAGES := 1
CLOCK_TRUNK_LAYERS := met3-met4
# Builder branches far to one side of the trunk's top: "stage", a buffer of
# their own halfway out, fed by the top buffer, for two branches or more; or
# "parallel", a buffer beside the top buffer, fed from the same net, for one
# branch or more (flow/cts.tcl)
CLOCK_TRUNK_SIDE   ?= stage
# With clkbuf_4 in the list, the builder used it for single-load repeaters near
# the trunk (0.45 ns each at ss) and for leaves of 8 registers, and core_clk took
# 9 levels and 3.45 ns. Without it the same depth costs 3.22 ns.
CLOCK_BUFFERS      := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# each SRAM clock pin: an inverter stage beside the pin and its feed in the
# tree, sized up while the stage's input is over 90% of CLOCK_PIN_SLEW
CLOCK_SRAM_STAGE   := sky130_fd_sc_hd__clkinv_8
CLOCK_SRAM_FEED    := sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
# A pair comes 0.1 to 0.3 ns ahead of its leaf's registers, and a delay buffer
# (0.19 to 0.44 ns at ss) put most of them 0.15 ns after, and core_clk's latest
# sinks, so a pin gets one only while it is earlier than this (ns).
CLOCK_SRAM_TOLERANCE := 0.25
CLOCK_LANE_BUFFER  := sky130_fd_sc_hd__clkbuf_16
CLOCK_GATE_GROUP_BUFFER := sky130_fd_sc_hd__clkbuf_16
# builder branches further than this from the trunk (um) get a trunk buffer of
# their own on their side
CLOCK_TRUNK_REACH  := 400
# half perimeter of a leaf's registers (um) above which they go to nearer
# sibling leaves
CLOCK_LEAF_SPAN    := 300

# Clock gates with at most this many loads, spread at most this far (half
# perimeter, um), are hung on the built trees by hand. They drive their
# registers through buffers of this cell, one for each cluster of at most so
# many registers spanning at most so many um.
CLOCK_GATE_HAND_LOADS := 40
CLOCK_GATE_HAND_SPAN  ?= 1500
# The notch cache gates drove seven clkbuf_16 each (0.052 pF of pins, 0.09 pF
# in all), whose inputs read 0.261 ns at tt; a clkbuf_8 has half the input
# capacitance and drives 16 registers within 150 um well inside the pin limit.
CLOCK_GATE_BUFFER     := sky130_fd_sc_hd__clkbuf_8
CLOCK_GATE_CLUSTER    := 16 150
CLOCK_GATE_REACH      := 0.3
# a group's buffers are reached through a tree of halves that each span at
# most this (half perimeter, um)
CLOCK_GATE_SPREAD     := 300
# Each is fed from the latest level of its tree that brings its registers in no
# later than the aim ahead of its neighbours (ns), and gets delay buffers of this
# cell while it is earlier than that by the tolerance. Aimed at the neighbours
# themselves, the gated groups came up to 0.27 ns late on the routed layout and
# were core_clk's latest registers.
CLOCK_GATE_LEVELS     := 2
CLOCK_GATE_AIM        := 0.1
CLOCK_GATE_TOLERANCE  := 0.12
CLOCK_GATE_DELAY      := sky130_fd_sc_hd__clkbuf_2
# Feed cells, smallest first: a feed goes up a size while its gate's clock pin
# is over 90% of CLOCK_PIN_SLEW on the forecast wires
CLOCK_GATE_FEED       := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# In shift and capture mode the lane trees hang on core_clk through the west
# branch. Its five stages had matched a core tree of 3.1 to 3.45 ns, with the lane
# parts about 0.9 ns later. The core tree now arrives at 2.6 to 3.1 ns, and sign-off's
# port skew on core_clk read 1.204 ns against 1.2 in both modes with the lane
# parts 1.2 ns later, so the branch has three stages.
CLOCK_WEST_STAGES  := 3
CLOCK_MAX_SKEW     := 0.3
# Every pin of every tree is judged at tt against 150 ps, about 0.24 ns at ss.
# The builder's aims bind the register pins alone, and its wires of 1 mm between
# levels read up to 0.29 ns at tt at the buffers' inputs. A tree buffer whose
# pins the forecast wires put over CLOCK_NET_SLEW at ss goes up a size. Cells
# at most 400 um apart took core_clk from 8 or 9 levels to 12 to 14, and 4.51 ns.
# At 0.2 ns two leaves still read over the ECO stage's 0.2 ns once routed.
CLOCK_NET_SLEW     := 0.17
# A builder's clkbuf_16 whose forecast slew at its loads is over this (ns, ss)
# gets a twin for its farther loads. The forecast read 0.465 ns where the routed
# layout read 0.467 ns at ss and 0.303 ns at tt, so 0.30 ns stands for about
# 0.2 ns at tt.
CLOCK_TWIN_SLEW    ?= 0.30
# where the twin stands: beside its driver, or at the middle of its loads (far)
CLOCK_TWIN_PLACE   ?= beside
# The clock pins' slew is judged at tt against 150 ps. Built for 0.2 ns at ss,
# a long lane 0 leaf read 151 ps at tt once routed. An aim of 0.15 ns for the
# whole tree raised core_clk's insertion delay from 3.05 to 4.15 ns, and a pin
# limit of 0.2 ns (an aim of 0.16 ns) to 3.56 ns. A pin limit of 0.23 ns aims
# at 0.184 ns. The builder also joined two registers 400 um apart along the
# trims' channel under one clkbuf_4, which read 228 ps at tt. Leaves bounded to
# 100 or 250 um raised the insertion delay to 3.99 or 3.67 ns, so the ECO stage
# sizes up such a leaf's buffer instead.
CLOCK_TREE_OPTIONS := -max_slew 0.2 -max_sink_slew 0.23
# The builder's depth moves by one or two levels, 0.4 to 0.9 ns at ss, with its
# sink clustering bounds and with small changes of placement. On one placement
# 64 registers within 250 um gave 3.16 ns and on the next 3.95 ns, where 50 within
# 200 um gave 2.93 ns. So the tree stage builds core_clk with each of these
# bounds (size:diameter in um, or the builder's default) and keeps the tree
# whose latest register is earliest. With the clock gates in, the six bounds
# gave 3.71 to 4.99 ns, and six more between them 3.57 to 4.64 ns, with no
# order in the bound, so twelve trials are built (about 10 s each).
CLOCK_CLUSTERING   := default 20:100 30:100 30:120 36:100 40:100 40:120 40:150 50:120 50:200 64:200 64:250

# timing repair ahead of detailed routing, ns
SETUP_MARGIN   := 0.1
HOLD_MARGIN    := 0.1
ROUTE_MAX_SLEW := 0.4

# routing, with antenna margins in percent after global and after detailed route.
# met1 keeps back some of its tracks for the way into the pins. met2 kept back
# 5% too, and one to four gcell edges in the equalizer (about 1711 to 1746,
# 593 to 628 um) and in the compact outline's gap beside the notch line ended a
# track over, where the average use was 13 to 20%. With met2 at its full
# capacity both layouts routed with no detailed-routing violation. With the
# trees of release 1.4, three met1 edges in the equalizer (1932, 710 to 835 um)
# ended a track over the 15% reserve after timing repair, on free tracks, and
# the router's rounds stopped there, so met1 keeps back 12%.
ROUTING_ADJUSTMENTS   := met1 0.12 met2 0 met3 0 met4 0
# 1: the route after timing repair reroutes only the nets that the repair
# changed, keeping the first route's solution for the rest
ROUTE_REPAIR_INCREMENTAL ?= 0
ANTENNA_MARGIN        := 30
ROUTED_ANTENNA_MARGIN := 50

# last repairs on the routed database, against the constraints' slew limit (ns)
SIGNOFF_MAX_SLEW := 0.5
CLOCK_PIN_SLEW   := 0.2
ECO_SETUP_FLOOR  := 0.3
ECO_SETUP_MARGIN := 0.35
# Hold is repaired when the ECO's own reading at ff is under the floor. With
# the gated groups rebalanced it read +0.067 ns where sign-off read +0.039
# (u_lane1.fill_delay[1]), so floor and margin stand 0.04 ns above the release
# target of +0.05 ns at ff with that difference.
ECO_HOLD_FLOOR   := 0.1
ECO_HOLD_MARGIN  := 0.12
ECO_ROUNDS       := 6

# gated groups against their clock's latest sink on the routed wires: the gap
# left by clock, 0.1 ns below the specification's skew limits (0.6 ns for
# core_clk, 0.5 for the lane clocks), a delay buffer's delay by which the
# buffers are counted (0.19 to 0.44 ns at ss on run 19's layout), and the rounds
ECO_GROUP_AIM    := core_clk 0.5 lane_clk0 0.4 lane_clk1 0.4 lane_clk2 0.4 lane_clk3 0.4
ECO_GROUP_STEP   := 0.3
ECO_GROUP_ROUNDS := 3

# extraction and GDS
RC_RULES      := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SLOW_RC_RULES := $(RC_RULES).max.calibre
FAST_RC_RULES := $(RC_RULES).min.calibre
NOMINAL_RC_RULES := $(RC_RULES).nom.calibre
CELL_GDS      := $(LAYOUT_KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS      := $(LAYOUT_SRAMS:%=$(LAYOUT_KIT)/sky130_sram_macros/gds/%.gds)
GDS_LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

# our own figures: the placed utilization against the floorplan's, in points
UTILIZATION_TOLERANCE := 2

BACKEND_SETTINGS := CLOCK_CLUSTERING CLOCK_TRUNK_CELL CLOCK_TRUNK_STAGES CLOCK_TRUNK_LAYERS CLOCK_TRUNK_SIDE CLOCK_TWIN_SLEW CLOCK_TWIN_PLACE CLOCK_BUFFERS CLOCK_SRAM_STAGE CLOCK_SRAM_FEED CLOCK_SRAM_TOLERANCE \
  CLOCK_LANE_BUFFER CLOCK_GATE_GROUP_BUFFER CLOCK_TRUNK_REACH CLOCK_LEAF_SPAN CLOCK_NET_SLEW \
  CLOCK_GATE_HAND_LOADS CLOCK_GATE_HAND_SPAN CLOCK_GATE_BUFFER CLOCK_GATE_CLUSTER CLOCK_GATE_REACH CLOCK_GATE_SPREAD CLOCK_GATE_LEVELS CLOCK_GATE_AIM CLOCK_GATE_TOLERANCE CLOCK_GATE_DELAY CLOCK_GATE_FEED \
  CLOCK_WEST_STAGES \
  CLOCK_MAX_SKEW CLOCK_TREE_OPTIONS SETUP_MARGIN HOLD_MARGIN ROUTE_MAX_SLEW ROUTING_ADJUSTMENTS ROUTE_REPAIR_INCREMENTAL ANTENNA_MARGIN \
  ROUTED_ANTENNA_MARGIN SIGNOFF_MAX_SLEW CLOCK_PIN_SLEW ECO_SETUP_FLOOR ECO_SETUP_MARGIN ECO_HOLD_FLOOR ECO_HOLD_MARGIN ECO_ROUNDS \
  ECO_GROUP_AIM ECO_GROUP_STEP ECO_GROUP_ROUNDS SLOW_RC_RULES FAST_RC_RULES NOMINAL_RC_RULES
BACKEND_ENV = SHIFT_SDC=$(SHIFT_SDC) CAPTURE_SDC=$(CAPTURE_SDC) FAST_CELL_LIBERTY=$(FAST_CELL_LIBERTY) \
  $(foreach name,$(BACKEND_SETTINGS),$(name)='$($(name))')
BACKEND_SOURCES := $(FLOW_DIR)/backend.mk $(FLOW_DIR)/config/$(CONFIGURATION).mk $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/wire_rc.tcl $(FLOW_DIR)/scan_enable.tcl \
  $(FLOW_DIR)/clock_cells.tcl
MODE_SOURCES    := $(FLOW_DIR)/modes.tcl $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(CAPTURE_SDC))
FINAL           := $(LAYOUT_DIR)/final

# Runs one of our own checks, keeps its whole log and prints its own lines:
# $(call layout_check,NAME,COMMAND)
define layout_check
	@mkdir -p $(LAYOUT_DIR)/reports
	@echo "layout check: $(1)"
	@status=0; $(2) > $(LAYOUT_DIR)/reports/$(1).log 2>&1 || status=$$?; \
	grep -v -e '^\[' -e 'NOWIREEXTENSIONATPIN' -e '^ *$$' $(LAYOUT_DIR)/reports/$(1).log || true; \
	exit $$status
endef

.PHONY: cts route final gds layout-picture layout-checks clock-trees gray-crossings utilization gate-enables \
  gate-enables-placed gate-enables-tree check-spares

cts: $(LAYOUT_DIR)/6_repair.odb
route: $(LAYOUT_DIR)/8_route.odb
final: $(FINAL).odb
gds: $(FINAL).gds
layout-picture: $(LAYOUT_PICTURE)
layout-checks: clock-trees gray-crossings utilization gate-enables check-spares

# clock trees, then timing repair against them
$(LAYOUT_DIR)/stamps/5_tree: FORCE | $(LAYOUT_DIR)/4_detail.odb
	$(call content_stamp,$(LAYOUT_DIR)/4_detail.odb $(FUNC_SDC) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/netlist_query.tcl \
	  $(BACKEND_SOURCES))

# One tree for each clustering bound, in turn. The shallowest of the builder's
# trees are kept, and of those the earliest. On the compact outline the
# earliest by the estimate had 8 to 9 levels and routed at 3.52 ns, where one
# of 7 to 8 levels 0.02 ns later by the estimate routed at 3.40 ns.
TREE_TRIALS := $(LAYOUT_DIR)/trees

$(LAYOUT_DIR)/5_tree.odb: $(LAYOUT_DIR)/stamps/5_tree
	@rm -rf $(TREE_TRIALS)
	@mkdir -p $(TREE_TRIALS) $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@for bound in $(CLOCK_CLUSTERING); do \
	  name=$$(echo $$bound | tr : _); \
	  echo "layout: 5_tree, clustering $$bound"; \
	  start=$$(date +%s); \
	  if $(LAYOUT_ENV) $(BACKEND_ENV) TREE_CLUSTERING=$$bound TREE_OUTPUT=$(TREE_TRIALS)/$$name \
	      $(PNR) $(FLOW_DIR)/cts.tcl > $(LAYOUT_DIR)/logs/5_tree_$$name.log 2>&1; then \
	    echo "5_tree_$$name $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt; \
	    depth=$$(awk '/Clock net "core_clk"/ {core = 1} core && /Path depth/ {print $$NF; exit}' \
	      $(LAYOUT_DIR)/logs/5_tree_$$name.log); \
	    test -n "$$depth" || { echo "layout: 5_tree_$$name gives no depth of core_clk"; exit 1; }; \
	    echo "$$(cat $(TREE_TRIALS)/$$name.txt) $$depth" > $(TREE_TRIALS)/$$name.txt; \
	  else \
	    tail -n 30 $(LAYOUT_DIR)/logs/5_tree_$$name.log; echo "layout: 5_tree failed, see $(LAYOUT_DIR)/logs/5_tree_$$name.log"; exit 1; \
	  fi; \
	done
	@cat $(TREE_TRIALS)/*.txt | sort -k3,3n -k2,2n -k1,1 > $(LAYOUT_DIR)/reports/5_tree_trials.txt
	@test $$(wc -l < $(LAYOUT_DIR)/reports/5_tree_trials.txt) -eq $(words $(CLOCK_CLUSTERING))
	@best=$$(head -n 1 $(LAYOUT_DIR)/reports/5_tree_trials.txt | cut -d' ' -f1 | tr : _); \
	  echo "layout: 5_tree keeps clustering $$best of: $$(paste -sd, $(LAYOUT_DIR)/reports/5_tree_trials.txt)"; \
	  cp $(LAYOUT_DIR)/logs/5_tree_$$best.log $(LAYOUT_DIR)/logs/5_tree.log; \
	  cp $(TREE_TRIALS)/$$best.def $(LAYOUT_DIR)/5_tree.def; \
	  cp $(TREE_TRIALS)/$$best.odb $(LAYOUT_DIR)/5_tree.odb

$(LAYOUT_DIR)/stamps/6_repair: FORCE | $(LAYOUT_DIR)/5_tree.odb
	$(call content_stamp,$(LAYOUT_DIR)/5_tree.odb $(FLOW_DIR)/cts_repair.tcl $(MODE_SOURCES) $(BACKEND_SOURCES))

$(LAYOUT_DIR)/6_repair.odb: $(LAYOUT_DIR)/stamps/6_repair
	$(call layout_stage,6_repair,$(BACKEND_ENV) $(PNR) $(FLOW_DIR)/cts_repair.tcl)

# global and detailed routes
$(LAYOUT_DIR)/stamps/7_groute: FORCE | $(LAYOUT_DIR)/6_repair.odb
	$(call content_stamp,$(LAYOUT_DIR)/6_repair.odb $(FLOW_DIR)/global_route.tcl $(MODE_SOURCES) $(BACKEND_SOURCES))

$(LAYOUT_DIR)/7_groute.odb: $(LAYOUT_DIR)/stamps/7_groute
	$(call layout_stage,7_groute,$(BACKEND_ENV) $(PNR) $(FLOW_DIR)/global_route.tcl)

$(LAYOUT_DIR)/stamps/8_route: FORCE | $(LAYOUT_DIR)/7_groute.odb
	$(call content_stamp,$(LAYOUT_DIR)/7_groute.odb $(LAYOUT_DIR)/7_groute.guide $(FLOW_DIR)/detail_route.tcl \
	  $(MODE_SOURCES) $(BACKEND_SOURCES))

$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/stamps/8_route
	$(call layout_stage,8_route,$(BACKEND_ENV) $(PNR) $(FLOW_DIR)/detail_route.tcl)

# slew repair on the extracted wires and antenna repair
$(LAYOUT_DIR)/stamps/9_finish: FORCE | $(LAYOUT_DIR)/8_route.odb
	$(call content_stamp,$(LAYOUT_DIR)/8_route.odb $(FLOW_DIR)/finish.tcl $(SLOW_RC_RULES) $(FAST_RC_RULES) \
	  $(MODE_SOURCES) $(BACKEND_SOURCES))

$(LAYOUT_DIR)/9_finish.odb: $(LAYOUT_DIR)/stamps/9_finish
	$(call layout_stage,9_finish,$(BACKEND_ENV) $(PNR) $(FLOW_DIR)/finish.tcl)

# the last repairs on the routed database, fill, and the final database, DEF,
# netlist and parasitics
$(LAYOUT_DIR)/stamps/final: FORCE | $(LAYOUT_DIR)/9_finish.odb
	$(call content_stamp,$(LAYOUT_DIR)/9_finish.odb $(FLOW_DIR)/eco.tcl $(SLOW_RC_RULES) $(FAST_RC_RULES) $(NOMINAL_RC_RULES) \
	  $(MODE_SOURCES) $(BACKEND_SOURCES))

$(FINAL).odb: $(LAYOUT_DIR)/stamps/final
	$(call layout_stage,10_eco,$(BACKEND_ENV) $(PNR) $(FLOW_DIR)/eco.tcl)

$(FINAL).def $(FINAL).v $(FINAL)_ss.spef $(FINAL)_ff.spef $(FINAL)_tt.spef: $(FINAL).odb

# GDS, streamed from the DEF with the cells' and SRAMs' own GDS
$(LAYOUT_DIR)/stamps/gds: FORCE | $(FINAL).def
	$(call content_stamp,$(FINAL).def $(FLOW_DIR)/gds.py $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_GDS) \
	  $(SRAM_GDS) $(GDS_LAYER_MAP))

$(FINAL).gds: $(LAYOUT_DIR)/stamps/gds
	$(call layout_stage,gds,$(PYTHON) $(FLOW_DIR)/gds.py --def $(FINAL).def --map $(GDS_LAYER_MAP) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) \
	  --output $@)

$(LAYOUT_DIR)/stamps/layout_picture: FORCE | $(FINAL).def
	$(call content_stamp,$(FINAL).def $(FLOW_DIR)/layout_picture.tcl)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/stamps/layout_picture
	$(call layout_stage,layout_picture,QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) $(FLOW_DIR)/layout_picture.tcl)

# our own figures beside the sign-off command, from the routed DEF and its parasitics
CHECK_ENV = $(LAYOUT_ENV) CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL)_ss.spef

# clock trees in each mode: func against the specification's limits, and shift and
# capture, where the lane trees hang on core_clk, for their figures. The func run
# takes the slew of every tree pin at tt from a session of its own ahead of it.
clock-trees: CLOCK_SLEW_ENV = CELL_LIBERTY_TT=$(LAYOUT_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  CHECK_SPEF_TT=$(FINAL)_tt.spef CLOCK_SLEW_TT=$(LAYOUT_DIR)/reports/clock_slew_tt.txt
clock-trees: $(FINAL).odb
	$(call layout_check,clock_slew_tt,$(CHECK_ENV) CHECK_CORNER=tt $(CLOCK_SLEW_ENV) $(OPENROAD) scripts/clock_tree.tcl)
	$(call layout_check,clock_trees,$(CHECK_ENV) $(CLOCK_SLEW_ENV) $(OPENROAD) scripts/clock_tree.tcl)
	$(call layout_check,clock_trees_shift,$(CHECK_ENV) CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) scripts/clock_tree.tcl)
	$(call layout_check,clock_trees_capture,$(CHECK_ENV) CHECK_MODE=capture CHECK_SDC=$(CAPTURE_SDC) \
	  $(OPENROAD) scripts/clock_tree.tcl)

# clock gates' enable paths at placement, after the tree and on the routed layout
gate-enables-placed: $(LAYOUT_DIR)/4_detail.odb
	$(call layout_check,gate_enables_placed,$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/4_detail.def GATE_STAGE=placed \
	  REPORT=$(LAYOUT_DIR)/reports/gate_enables_placed.txt $(OPENROAD) scripts/gate_enable_paths.tcl)

gate-enables-tree: $(LAYOUT_DIR)/5_tree.odb
	$(call layout_check,gate_enables_tree,$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/5_tree.def GATE_STAGE=tree \
	  REPORT=$(LAYOUT_DIR)/reports/gate_enables_tree.txt $(OPENROAD) scripts/gate_enable_paths.tcl)

gate-enables: $(FINAL).odb
	$(call layout_check,gate_enables,$(CHECK_ENV) GATE_STAGE=routed REPORT=$(LAYOUT_DIR)/reports/gate_enables.txt \
	  $(OPENROAD) scripts/gate_enable_paths.tcl)

gray-crossings: $(FINAL).odb
	$(call layout_check,gray_crossings,$(CHECK_ENV) $(OPENROAD) scripts/gray_crossings.tcl)

utilization: $(FINAL).odb
	$(call layout_check,utilization,$(PYTHON) scripts/utilization.py --placed $(LAYOUT_DIR)/4_detail.def \
	  --final $(FINAL).def --target $(CORE_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)))

# the spare-cell groups of the routed layout, each where detailed placement put it
check-spares: $(FINAL).odb
	$(call layout_check,spares,$(PYTHON) scripts/check_spares.py --def $(FINAL).def --placed $(LAYOUT_DIR)/4_detail.def \
	  --chains $(LAYOUT_DIR)/scan_chains.json --cells '$(SPARE_CELLS)' --tie $(SPARE_TIE) --tie-pin $(SPARE_TIE_PIN) \
	  --tie-high '$(SPARE_TIE_HIGH)' --tie-high-pin $(SPARE_TIE_HIGH_PIN) \
	  $(addprefix --lef ,$(CELL_LEF)))
