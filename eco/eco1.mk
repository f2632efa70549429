# Functional ECO 1 on the released layout of aldan_scp: the patched copies of the
# RTL, testbench and reference model, their synthesis, and the edit of the
# released database

ECO1          := aldan_scp_eco1
ECO1_DIR      := build/$(ECO1)
ECO1_PATCHES  := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO1_RTL      := $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(RTL))

.PHONY: eco1-sources

# patched copies, made again whenever a source or a patch changes
$(ECO1_DIR)/sources.sha256: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py))

$(ECO1_DIR)/sources: $(ECO1_DIR)/sources.sha256
	@rm -rf $@ && mkdir -p $@
	@cp -r rtl tb model $@/
	@for patch in $(ECO1_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $@ < $$patch || exit 1; done
	@rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model
	@cp -r $@/rtl $@/tb $@/model $(ECO1_DIR)/
	@echo "$(ECO1): sources patched with $(ECO1_PATCHES)"

$(ECO1_RTL): $(ECO1_DIR)/sources

eco1-sources: $(ECO1_DIR)/sources

# synthesis of the patched copy, as the released RTL is synthesized
ECO1_SYNTH := $(ECO1_DIR)/synth/aldan_scp.v

.PHONY: eco1-synth

eco1-synth: $(ECO1_DIR)/sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth RTL='$(ECO1_RTL)'

# the cones, cut at nets of the released netlist, and the edit of the released database
ECO1_LAYOUT   := $(ECO1_DIR)/layout
ECO1_RELEASED := $(FINAL)
ECO1_FINAL    := $(ECO1_LAYOUT)/final
TT_CELL_LIBERTY := $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# A released net whose new load lies further than this from its driver (um) is
# tapped by a buffer of this cell beside the driver.
ECO1_TAP_CELL     := sky130_fd_sc_hd__buf_2
ECO1_TAP_DISTANCE := 100

.PHONY: eco1-plan eco1-layout eco1-gds

$(ECO1_LAYOUT)/cones.sha256: FORCE | $(ECO1_RELEASED).v
	@test -f $(ECO1_SYNTH) || $(MAKE) --no-print-directory eco1-synth
	$(call content_stamp,$(ECO1_RELEASED).v $(ECO1_SYNTH) eco/eco1_cones.py $(TT_CELL_LIBERTY))

$(ECO1_LAYOUT)/cones.tcl: $(ECO1_LAYOUT)/cones.sha256
	$(PYTHON) eco/eco1_cones.py --netlist $(ECO1_RELEASED).v --patched $(ECO1_SYNTH) --liberty $(TT_CELL_LIBERTY) \
	  --plan $@ --report $(ECO1_LAYOUT)/cones.txt

$(ECO1_LAYOUT)/edit.sha256: FORCE | $(ECO1_LAYOUT)/cones.tcl $(ECO1_RELEASED).odb
	$(call content_stamp,$(ECO1_LAYOUT)/cones.tcl $(ECO1_RELEASED).odb eco/eco1_edit.tcl eco/eco1.mk $(MODE_SOURCES) \
	  $(BACKEND_SOURCES))

$(ECO1_FINAL).odb: $(ECO1_LAYOUT)/edit.sha256
	@mkdir -p $(ECO1_LAYOUT)/logs
	@echo "$(ECO1): edit of the released database"
	@start=$$(date +%s); \
	if $(LAYOUT_ENV) $(BACKEND_ENV) RELEASED_DB=$(ECO1_RELEASED).odb ECO_PLAN=$(ECO1_LAYOUT)/cones.tcl \
	    ECO_DIR=$(ECO1_LAYOUT) ECO_TAP_CELL=$(ECO1_TAP_CELL) ECO_TAP_DISTANCE=$(ECO1_TAP_DISTANCE) \
	    $(PNR) eco/eco1_edit.tcl > $(ECO1_LAYOUT)/logs/edit.log 2>&1; then \
	  echo "edit $$(( $$(date +%s) - start )) s" >> $(ECO1_LAYOUT)/logs/times.txt; \
	else \
	  tail -n 30 $(ECO1_LAYOUT)/logs/edit.log; echo "$(ECO1): edit failed, see $(ECO1_LAYOUT)/logs/edit.log"; exit 1; \
	fi
	@grep -E '^(scan|router|changed|nets|[a-z_]+ +-?[0-9])' $(ECO1_LAYOUT)/reports/edit.txt || true

$(ECO1_FINAL).def $(ECO1_FINAL).v $(ECO1_FINAL)_ss.spef $(ECO1_FINAL)_ff.spef: $(ECO1_FINAL).odb

eco1-plan: $(ECO1_LAYOUT)/cones.tcl
eco1-layout: $(ECO1_FINAL).odb

# GDS, scan chains and our own checks of the changed layout
$(ECO1_LAYOUT)/stamps/gds: FORCE | $(ECO1_FINAL).def
	$(call content_stamp,$(ECO1_FINAL).def $(FLOW_DIR)/gds.py $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_GDS) \
	  $(SRAM_GDS) $(GDS_LAYER_MAP))

$(ECO1_FINAL).gds: $(ECO1_LAYOUT)/stamps/gds
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(ECO1_FINAL).def --map $(GDS_LAYER_MAP) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) \
	  --output $@ > $(ECO1_LAYOUT)/logs/gds.log 2>&1 || { tail -n 20 $(ECO1_LAYOUT)/logs/gds.log; exit 1; }

$(ECO1_LAYOUT)/scan_chains.json: $(ECO1_FINAL).odb eco/eco1_chains.py $(LAYOUT_DIR)/scan_chains.json
	$(PYTHON) eco/eco1_chains.py --chains $(LAYOUT_DIR)/scan_chains.json --insertions $(ECO1_LAYOUT)/scan_insertions.txt \
	  --output $@

eco1-gds: $(ECO1_FINAL).gds

.PHONY: eco1-scan-sim eco1-xcheck eco1-equivalence eco1-netlist-equivalence eco1-synth-equivalence eco1-layout-checks eco1-signoff-run \
  eco1-bench eco1-model eco1-handoff eco1-handoff-commit

eco1-scan-sim: $(ECO1_LAYOUT)/scan_chains.json
	$(PYTHON) scripts/scan_sim.py --netlist $(ECO1_FINAL).v --chains $< --build $(ECO1_DIR)/scan \
	  --simulator $(SCAN_SIMULATOR) --threads $(THREADS) --seed $(SCAN_SEED)

# four-state check of the patched RTL with the patched check
eco1-xcheck: $(ECO1_DIR)/sources
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO1_DIR)/xcheck RTL='$(ECO1_RTL)' \
	  XCHECK_TB=$(ECO1_DIR)/tb/xcheck_tb.sv

# the changed layout's netlist, and the patched copy's synthesis, against the patched RTL
ECO1_EQ_INPUTS := $(ECO1_RTL) $(ECO1_SYNTH) tools/eqcheck.yaml tools/drop_ports.py tools/tools.mk $(CELL_LIBERTY) \
  $(SRAM_LIBERTY) $(SRAM_MODELS)

$(ECO1_DIR)/eqcheck/inputs.sha256: FORCE | $(ECO1_FINAL).v
	@$(MAKE) --no-print-directory eco1-synth
	$(call content_stamp,$(ECO1_EQ_INPUTS) $(ECO1_FINAL).v)

$(ECO1_DIR)/eqcheck/pass: $(ECO1_DIR)/eqcheck/inputs.sha256
	$(call equivalence_job,$(ECO1_DIR)/eqcheck,$(ECO1_RTL),$(ECO1_FINAL).v,$(ECO1_DIR)/synth)

$(ECO1_DIR)/eqcheck_synth/inputs.sha256: FORCE | $(ECO1_DIR)/sources
	@$(MAKE) --no-print-directory eco1-synth
	$(call content_stamp,$(ECO1_EQ_INPUTS))

$(ECO1_DIR)/eqcheck_synth/pass: $(ECO1_DIR)/eqcheck_synth/inputs.sha256
	$(call equivalence_job,$(ECO1_DIR)/eqcheck_synth,$(ECO1_RTL),$(ECO1_SYNTH),$(ECO1_DIR)/synth)

# The changed netlist against the patched copy's synthesis, the comparison of
# sign-off's equiv check
$(ECO1_DIR)/eqcheck_netlists/inputs.sha256: FORCE | $(ECO1_FINAL).v
	@$(MAKE) --no-print-directory eco1-synth
	$(call content_stamp,$(ECO1_EQ_INPUTS) $(ECO1_FINAL).v)

$(ECO1_DIR)/eqcheck_netlists/pass: $(ECO1_DIR)/eqcheck_netlists/inputs.sha256
	$(call equivalence_job,$(ECO1_DIR)/eqcheck_netlists,$(ECO1_RTL),$(ECO1_FINAL).v,$(ECO1_DIR)/synth,$(ECO1_SYNTH))

eco1-netlist-equivalence: $(ECO1_DIR)/eqcheck_netlists/pass
eco1-equivalence: $(ECO1_DIR)/eqcheck/pass
eco1-synth-equivalence: $(ECO1_DIR)/eqcheck_synth/pass

# clock trees, Gray crossings and gate enables on the changed layout
ECO1_CHECK_ENV = $(LAYOUT_ENV) CHECK_DEF=$(ECO1_FINAL).def CHECK_SPEF=$(ECO1_FINAL)_ss.spef

eco1-layout-checks: $(ECO1_FINAL).odb
	@mkdir -p $(ECO1_LAYOUT)/reports
	$(ECO1_CHECK_ENV) $(OPENROAD) scripts/clock_tree.tcl > $(ECO1_LAYOUT)/reports/clock_trees.log 2>&1 \
	  || { tail -n 20 $(ECO1_LAYOUT)/reports/clock_trees.log; exit 1; }
	@grep -v -e '^\[' -e '^ *$$' $(ECO1_LAYOUT)/reports/clock_trees.log | tail -n 12
	$(ECO1_CHECK_ENV) CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) scripts/clock_tree.tcl \
	  > $(ECO1_LAYOUT)/reports/clock_trees_shift.log 2>&1 || { tail -n 20 $(ECO1_LAYOUT)/reports/clock_trees_shift.log; exit 1; }
	$(ECO1_CHECK_ENV) $(OPENROAD) scripts/gray_crossings.tcl > $(ECO1_LAYOUT)/reports/gray_crossings.log 2>&1 \
	  || { tail -n 20 $(ECO1_LAYOUT)/reports/gray_crossings.log; exit 1; }
	@grep -v -e '^\[' -e '^ *$$' $(ECO1_LAYOUT)/reports/gray_crossings.log | tail -n 6
	$(ECO1_CHECK_ENV) GATE_STAGE=routed REPORT=$(ECO1_LAYOUT)/reports/gate_enables.txt $(OPENROAD) \
	  scripts/gate_enable_paths.tcl > $(ECO1_LAYOUT)/reports/gate_enables.log 2>&1 \
	  || { tail -n 20 $(ECO1_LAYOUT)/reports/gate_enables.log; exit 1; }

# sign-off of the change, and its bench, coverage and mutants alone
ECO1_CONFIG := signoff/$(ECO1).toml

eco1-signoff-run: $(ECO1_FINAL).gds $(SRAM_LIBERTY)
	@$(MAKE) --no-print-directory eco1-synth
	signoff run $(ECO1_CONFIG) -j $(THREADS) --out build/signoff/$(ECO1) $(RECORD)

eco1-bench: $(ECO1_DIR)/sources
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/$(ECO1)_bench

# patched model: its own tests, then the committed cases, which the locked bench
# reads, against a fresh run of it
eco1-model: $(ECO1_DIR)/sources
	@rm -rf $(ECO1_DIR)/tests && mkdir -p $(ECO1_DIR)/tests && cp -r tests/cases $(ECO1_DIR)/tests/
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_DIR)/model
	$(PYTHON) $(ECO1_DIR)/model/make_cases.py --check --out tests/cases

# hand-off views of the changed layout, built as the released ones are
ECO1_HANDOFF_VARS := HANDOFF_FROM=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1_DIR)/handoff VIEW=$(ECO1_DIR)/handoff/$(ECO1)

eco1-handoff: $(ECO1_FINAL).gds
	@$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_VARS)

eco1-handoff-commit: $(ECO1_FINAL).gds
	@$(MAKE) --no-print-directory handoff-commit $(ECO1_HANDOFF_VARS)

eco1-handoff-check-%:
	@$(MAKE) --no-print-directory handoff-check-$* $(ECO1_HANDOFF_VARS)

# picture of the change on the die, from the DEFs as they stand: the target
# never rebuilds a layout, so it names neither DEF as a prerequisite
ECO1_PICTURE := runs/$(ECO1)_layout.png

.PHONY: eco1-picture

eco1-picture:
	$(PYTHON) scripts/eco_picture.py --released $(FINAL).def --changed $(ECO1_FINAL).def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) --title "$(ECO1) against the released $(DESIGN)" \
	  --output $(ECO1_PICTURE)
