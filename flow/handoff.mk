# Hand-off views of the routed block for the chip's integration

HANDOFF_DIR      := $(BUILD_DIR)/handoff
HANDOFF_RUN      := $(HANDOFF_DIR)/run
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES    := func shift capture
HANDOFF_SUPPLIES := vccd1 vssd1
VIEWS_DIR        := views

# The netlist without supplies leaves out the cells that carry no logic.
HANDOFF_PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*

# The checks' tolerances: pin and label positions in um, and the models against
# the block's own timing, whichever of the two is larger.
HANDOFF_POSITION_TOLERANCE := 0.005
HANDOFF_TOLERANCE_PS       := 5
HANDOFF_TOLERANCE_PCT      := 1

# The final layout. Another routed result with the same file names can stand in
# (HANDOFF_FROM=FOLDER/final).
HANDOFF_FROM ?= $(FINAL)

VIEW           := $(HANDOFF_DIR)/$(CONFIGURATION)
HANDOFF_LIBS   := $(HANDOFF_CORNERS:%=$(VIEW)_%.lib)
HANDOFF_SPEFS  := $(HANDOFF_CORNERS:%=$(VIEW)_%.spef)
HANDOFF_SDCS   := $(HANDOFF_MODES:%=$(VIEW)_%.sdc)
HANDOFF_TIMING := $(HANDOFF_CORNERS:%=$(HANDOFF_RUN)/timing_%.tsv)
HANDOFF_VIEWS  := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-check-files handoff-check-abstract handoff-check-layout handoff-check-model \
  handoff-faults handoff-commit integration-figures

handoff: $(HANDOFF_RUN)/checked

# Runs a step with its log and run time: $(call handoff_step,NAME,COMMAND)
define handoff_step
	@mkdir -p $(HANDOFF_RUN)
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(HANDOFF_RUN)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_RUN)/times.txt; \
	else \
	  tail -n 20 $(HANDOFF_RUN)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_RUN)/$(1).log"; exit 1; \
	fi
endef

# A stamp of the layout's content alone, so that the views are made again when
# it changes, and not when HANDOFF_FROM names the same files by another path
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_FROM),.odb .def _ss.spef _ff.spef _tt.spef .gds)
HANDOFF_STAMP  := $(HANDOFF_RUN)/layout.sha256

$(HANDOFF_STAMP): FORCE | $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUT); do sha256sum < $$file; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_ENV = DESIGN=$(DESIGN) LAYOUT_DB=$(HANDOFF_FROM).odb SRAM_LIBERTY='$(SRAM_LIBERTY)'

# The flow's GDS already holds the cells' and SRAMs' own layouts, with the pin
# shapes on the drawing datatype too.
$(VIEW).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM).gds $@

$(VIEW).v: $(HANDOFF_STAMP) $(FLOW_DIR)/handoff.tcl
	$(call handoff_step,netlists,$(HANDOFF_ENV) HANDOFF_STEP=netlists PHYSICAL_CELLS='$(HANDOFF_PHYSICAL_CELLS)' \
	  OUTPUT=$@ POWER_OUTPUT=$(VIEW)_pg.v $(PNR) $(FLOW_DIR)/handoff.tcl)

$(VIEW)_pg.v: $(VIEW).v

# abstract
$(VIEW).lef: $(HANDOFF_STAMP) $(FLOW_DIR)/handoff.tcl scripts/abstract_lef.py
	$(call handoff_step,abstract,$(HANDOFF_ENV) HANDOFF_STEP=abstract OUTPUT=$(HANDOFF_RUN)/abstract.lef \
	  $(PNR) $(FLOW_DIR)/handoff.tcl)
	$(PYTHON) scripts/abstract_lef.py --design $(DESIGN) --written $(HANDOFF_RUN)/abstract.lef \
	  --def $(HANDOFF_FROM).def --tech-lef $(TECH_LEF) --output $@

# parasitics
$(VIEW)_ss_100C_1v60.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM)_ss.spef $@

$(VIEW)_ff_n40C_1v95.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM)_ff.spef $@

$(VIEW)_tt_025C_1v80.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM)_tt.spef $@

# Each mode's constraints as timing reads them at ss on this layout, with the
# reference pins of the budgets at the mean clock arrival written out, so that
# they stand without the sign-off installation.
$(VIEW)_%.sdc: constraints/%.sdc $(VIEW)_ss_100C_1v60.spef $(HANDOFF_STAMP) $(FLOW_DIR)/handoff.tcl \
  scripts/view_header.py | $(SRAM_LIBERTY)
	$(call handoff_step,constraints_$*,$(HANDOFF_ENV) HANDOFF_STEP=constraints \
	  CORNER_LIBERTY=$(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib MODE_SDC=$< \
	  SPEF=$(VIEW)_ss_100C_1v60.spef OUTPUT=$(HANDOFF_RUN)/$*.sdc $(PNR) $(FLOW_DIR)/handoff.tcl)
	$(PYTHON) scripts/view_header.py --input $(HANDOFF_RUN)/$*.sdc --output $@ \
	  --text "$* mode constraints of $(DESIGN) as timing reads them on the routed layout."

# The timing models are written from the functional constraints without the
# ports' driving cell. A model writer can count that cell into every arc, the
# clock's included, and the top drives the ports with cells of its own.
MODEL_SDC := $(HANDOFF_RUN)/model.sdc

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEW)_%.lib: $(VIEW)_%.spef $(MODEL_SDC) $(HANDOFF_STAMP) $(KIT_CELLS)/lib/sky130_fd_sc_hd__%.lib \
  $(FLOW_DIR)/handoff.tcl scripts/view_header.py | $(SRAM_LIBERTY)
	$(call handoff_step,model_$*,$(HANDOFF_ENV) HANDOFF_STEP=model CORNER=$* \
	  CORNER_LIBERTY=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$*.lib MODEL_SDC=$(MODEL_SDC) SPEF=$< \
	  OUTPUT=$(HANDOFF_RUN)/model_$*.lib $(PNR) $(FLOW_DIR)/handoff.tcl)
	@grep '^model' $(HANDOFF_RUN)/model_$*.log
	$(PYTHON) scripts/view_header.py --input $(HANDOFF_RUN)/model_$*.lib --output $@ \
	  --text "timing model of $(DESIGN) at $* in func mode, from the routed layout."

# The block's own timing at its ports, in a session of OpenROAD of its own on the
# DEF, the same parasitics and the same constraints, which the models are held to
$(HANDOFF_RUN)/timing_%.tsv: $(VIEW)_%.spef $(MODEL_SDC) $(HANDOFF_STAMP) scripts/handoff_timing.tcl \
  scripts/routed_design.tcl | $(SRAM_LIBERTY)
	$(call handoff_step,timing_$*,TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS='$(SRAM_KIT_LEFS)' \
	  CELL_LIBERTY=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$*.lib SRAM_LIBERTY='$(SRAM_LIBERTY)' \
	  CHECK_DEF=$(HANDOFF_FROM).def FUNC_SDC=$(MODEL_SDC) CHECK_SPEF=$< REPORT=$@ \
	  $(OPENROAD) scripts/handoff_timing.tcl)

# The abstract and the models are read back in a fresh session, then every
# view is checked.
$(HANDOFF_RUN)/checked: $(HANDOFF_VIEWS) $(HANDOFF_TIMING) scripts/check_handoff.py
	@rm -f $@
	$(call handoff_step,readback,DESIGN=$(DESIGN) HANDOFF_STEP=readback TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$(VIEW).lef \
	  MODELS='$(HANDOFF_LIBS)' $(PNR) $(FLOW_DIR)/handoff.tcl)
	@grep -E '^(abstract|models)' $(HANDOFF_RUN)/readback.log
	@$(MAKE) --no-print-directory handoff-check | tee $(HANDOFF_RUN)/checks.log
	@touch $@

# checks of the built views, which build nothing: $(call NAME,VIEW[,TIMING])
check_abstract = $(PYTHON) scripts/check_handoff.py abstract --design $(DESIGN) --lef $(1) \
  --def $(HANDOFF_FROM).def --tech-lef $(TECH_LEF) $(addprefix --supply ,$(HANDOFF_SUPPLIES)) \
  --tolerance $(HANDOFF_POSITION_TOLERANCE)
check_layout = $(PYTHON) scripts/check_handoff.py layout --design $(DESIGN) --gds $(1) --def $(HANDOFF_FROM).def \
  $(addprefix --macro ,$(SRAM_MACROS)) --tolerance $(HANDOFF_POSITION_TOLERANCE)
check_model = $(PYTHON) scripts/check_handoff.py model --design $(DESIGN) --liberty $(1) --timing $(2) \
  --sdc $(MODEL_SDC) --tolerance-ps $(HANDOFF_TOLERANCE_PS) --tolerance-pct $(HANDOFF_TOLERANCE_PCT)

handoff-check: handoff-check-files handoff-check-abstract handoff-check-layout handoff-check-model

handoff-check-files:
	@$(PYTHON) scripts/check_handoff.py files --design $(DESIGN) --netlist $(VIEW).v --power-netlist $(VIEW)_pg.v \
	  --lef $(VIEW).lef $(addprefix --liberty ,$(HANDOFF_LIBS)) $(addprefix --supply ,$(HANDOFF_SUPPLIES)) \
	  $(HANDOFF_VIEWS)

handoff-check-abstract:
	@$(call check_abstract,$(VIEW).lef)

handoff-check-layout:
	@$(call check_layout,$(VIEW).gds)

handoff-check-model:
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(call check_model,$(VIEW)_$$corner.lib,$(HANDOFF_RUN)/timing_$$corner.tsv) || status=1; \
	done; exit $$status

# Each check must refuse a damaged copy of its view, with the fault it names:
# $(call handoff_fault,DAMAGE,VIEW,COPY,CHECK,SAYS)
define handoff_fault
	@mkdir -p $(dir $(3))
	@$(PYTHON) scripts/damage_view.py $(1) $(2) $(3)
	@if $(4) > $(3).log 2>&1; then tail -n 3 $(3).log; echo "handoff fault $(1): the check passed"; exit 1; fi
	@grep -qF '$(5)' $(3).log || { tail -n 5 $(3).log; echo "handoff fault $(1): not reported as '$(5)'"; exit 1; }
	@echo "handoff fault $(1): refused, $$(grep -F '$(5)' $(3).log | head -n 1)"
endef

HANDOFF_FAULTS := $(HANDOFF_RUN)/faults

handoff-faults:
	$(call handoff_fault,lef-pin,$(VIEW).lef,$(HANDOFF_FAULTS)/pin_moved.lef,$(call check_abstract,$(HANDOFF_FAULTS)/pin_moved.lef),pin core_clk off its DEF position)
	$(call handoff_fault,gds-label,$(VIEW).gds,$(HANDOFF_FAULTS)/label_removed.gds,$(call check_layout,$(HANDOFF_FAULTS)/label_removed.gds),no label dac_fclk on met3)
	$(call handoff_fault,liberty-arc,$(VIEW)_ss_100C_1v60.lib,$(HANDOFF_FAULTS)/arc_changed.lib,$(call check_model,$(HANDOFF_FAULTS)/arc_changed.lib,$(HANDOFF_RUN)/timing_ss_100C_1v60.tsv),setup of rev_sync to core_clk (rise))

# Sign-off holds the committed views equal to the built ones, so it needs them.
signoff-run: $(HANDOFF_RUN)/checked

# The committed abstract and models are copies of checked views, never edited.
handoff-commit: $(HANDOFF_RUN)/checked
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW).lef $(HANDOFF_LIBS) $(VIEWS_DIR)/

# The tables of the integration notes, from this build
integration-figures:
	@$(PYTHON) scripts/integration_figures.py --design $(DESIGN) --view $(CONFIGURATION) --def $(HANDOFF_FROM).def \
	  --handoff $(HANDOFF_DIR) --layout-reports $(LAYOUT_DIR)/reports --scan-chains $(LAYOUT_DIR)/scan_chains.json \
	  --signoff $(SIGNOFF_OUT)/report.json --sdc $(MODEL_SDC)
