# Hand-off views of the routed block for the chip's integration

HANDOFF_DIR      := build/handoff
HANDOFF_RUN      := $(HANDOFF_DIR)/run
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES    := func shift
HANDOFF_SUPPLIES := vccd1 vssd1

# The final layout. Another routed result with the same file names can stand in
# (HANDOFF_FROM=FOLDER/final).
HANDOFF_FROM ?= $(FINAL)

VIEW          := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_LIBS  := $(HANDOFF_CORNERS:%=$(VIEW)_%.lib)
HANDOFF_VIEWS := $(VIEW).gds $(VIEW).lef $(VIEW).v $(HANDOFF_LIBS) $(HANDOFF_CORNERS:%=$(VIEW)_%.spef) \
  $(HANDOFF_MODES:%=$(VIEW)_%.sdc)

.PHONY: handoff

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

# A content stamp of the layout, so that the views are made again when it
# changes or when HANDOFF_FROM names another one
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_FROM),.odb .def .v _ss.spef _ff.spef .gds)
HANDOFF_STAMP  := $(HANDOFF_RUN)/layout.sha256

$(HANDOFF_STAMP): FORCE | $(HANDOFF_LAYOUT)
	$(call content_stamp,$(HANDOFF_LAYOUT))

# copies of the layout's own views and of the constraints
$(VIEW).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM).gds $@

$(VIEW).v: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM).v $@

$(VIEW)_ss_100C_1v60.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM)_ss.spef $@

$(VIEW)_ff_n40C_1v95.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_FROM)_ff.spef $@

$(VIEW)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# abstract
HANDOFF_ENV = DESIGN=$(DESIGN) LAYOUT_DB=$(HANDOFF_FROM).odb

$(VIEW).lef: $(HANDOFF_STAMP) $(FLOW_DIR)/handoff.tcl
	$(call handoff_step,abstract,$(HANDOFF_ENV) HANDOFF_STEP=abstract OUTPUT=$@ $(PNR) $(FLOW_DIR)/handoff.tcl)

# The flow extracts ss and ff only, so tt comes from the kit's nominal rules.
NOMINAL_RC_RULES := $(RC_RULES).nom.calibre

$(VIEW)_tt_025C_1v80.spef: $(HANDOFF_STAMP) $(NOMINAL_RC_RULES) $(FLOW_DIR)/handoff.tcl
	$(call handoff_step,parasitics_tt,$(HANDOFF_ENV) HANDOFF_STEP=parasitics RC_RULES=$(NOMINAL_RC_RULES) \
	  OUTPUT=$@ $(PNR) $(FLOW_DIR)/handoff.tcl)

# The timing models are written from the functional constraints without the ports'
# driving cell. A model writer can count that cell into every arc, the clock's
# included, and the top drives the ports with cells of its own.
$(HANDOFF_RUN)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEW)_%.lib: $(VIEW)_%.spef $(HANDOFF_RUN)/model.sdc $(HANDOFF_STAMP) $(KIT_CELLS)/lib/sky130_fd_sc_hd__%.lib \
  $(FLOW_DIR)/handoff.tcl | $(SRAM_LIBERTY)
	$(call handoff_step,model_$*,$(HANDOFF_ENV) HANDOFF_STEP=model CORNER=$* \
	  CORNER_LIBERTY=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$*.lib SRAM_LIBERTY='$(SRAM_LIBERTY)' \
	  MODEL_SDC=$(HANDOFF_RUN)/model.sdc SPEF=$< OUTPUT=$@ $(PNR) $(FLOW_DIR)/handoff.tcl)
	@grep '^model' $(HANDOFF_RUN)/model_$*.log

# The abstract and the models are read back in a fresh session, then our own
# script checks the files and compares the pins with the netlist's ports.
$(HANDOFF_RUN)/checked: $(HANDOFF_VIEWS) scripts/check_handoff.py
	@rm -f $@
	$(call handoff_step,readback,DESIGN=$(DESIGN) HANDOFF_STEP=readback TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$(VIEW).lef \
	  MODELS='$(HANDOFF_LIBS)' $(PNR) $(FLOW_DIR)/handoff.tcl)
	@grep -E '^(abstract|models)' $(HANDOFF_RUN)/readback.log
	$(PYTHON) scripts/check_handoff.py --design $(DESIGN) --netlist $(VIEW).v --lef $(VIEW).lef \
	  $(addprefix --liberty ,$(HANDOFF_LIBS)) $(addprefix --supply ,$(HANDOFF_SUPPLIES)) \
	  --def $(HANDOFF_FROM).def $(HANDOFF_VIEWS)
	@touch $@
