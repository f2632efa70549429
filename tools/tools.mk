# Tool commands and the synthesis and equivalence stages, included by the Makefile

THREADS ?= 4
export TMPDIR := /tmp

SYNTH    := gatesyn
PNR      := laypnr -threads $(THREADS) -no_splash -exit
OPENROAD := openroad -threads $(THREADS) -no_splash -exit
PYTHON   := python3
EQCHECK  := eqcheck
SIM      := poppy sim

# synthesis
SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/aldan_scp.v
SYNTH_SDC     := $(SYNTH_DIR)/aldan_scp.sdc
SYNTH_INPUTS  := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(CELL_LIBERTY) $(SRAM_LIBERTY) \
  $(TECH_LEF) $(CELL_LEF) $(SRAM_KIT_LEFS) $(SRAM_MODELS)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SRAM_LIBERTY)
	$(call content_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synthesis: $(DESIGN)"
	@start=$$(date +%s); \
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL='$(RTL)' SYNTH_SDC_SOURCE=$(FUNC_SDC) \
	  CELL_LIBERTY=$(CELL_LIBERTY) SRAM_LIBERTY='$(SRAM_LIBERTY)' TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  SRAM_KIT_LEFS='$(SRAM_KIT_LEFS)' SRAM_MODELS='$(SRAM_MODELS)' \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/time.txt
	@grep -E 'FLOW-040|ERROR' $(SYNTH_DIR)/synth.log || true
	@cp $(FUNC_SDC) $(SYNTH_SDC)

$(SYNTH_SDC): $(SYNTH_NETLIST)

# Equivalence of a netlist with the RTL. The checker refuses paths through
# links and inputs in its working folder, so the job runs in the real folder
# with copies of its inputs one folder below:
# $(call equivalence_job,FOLDER,RTL FILES,NETLIST,SYNTHESIS FOLDER[,GOLDEN NETLIST])
# With a golden netlist, that netlist stands in the reference's place, and the
# RTL still gives the macros' boxes.
define equivalence_job
	@rm -rf $(1)/in $(1)/pass && mkdir -p $(1)/in
	@echo "equivalence: reference from the RTL"
	@$(SYNTH) ref --top $(DESIGN) --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBERTY) $(SRAM_LIBERTY)) \
	  $(addprefix -v ,$(SRAM_MODELS)) --remove-port scan_out --findings $(1)/in/ref.findings \
	  -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	$(if $(5),@echo "equivalence: $(5) as the reference" && $(PYTHON) tools/drop_ports.py $(5) $(1)/in/ref.v scan_out)
	@$(PYTHON) tools/drop_ports.py $(3) $(1)/in/$(DESIGN).v scan_out
	@cp $(CELL_LIBERTY) $(SRAM_LIBERTY) $(1)/in/
	@cp -r $(4)/stages $(1)/in/stages
	@cp tools/eqcheck.yaml $(1)/job.yaml
	@echo "equivalence: $(3) against the RTL"
	@cd $$(realpath $(1)) && start=$$(date +%s); \
	if $(EQCHECK) --config job.yaml > run.log 2>&1; then \
	  echo "equivalence $$(( $$(date +%s) - start )) s" > time.txt; tail -n 1 run.log; \
	else \
	  status=$$?; tail -n 15 run.log; echo "equivalence: exit $$status, not proved"; exit 1; \
	fi
	@touch $(1)/pass
endef

# the stitched placement netlist
EQ_DIR    := $(BUILD_DIR)/eqcheck
EQ_INPUTS := $(RTL) $(SCAN_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml tools/drop_ports.py tools/tools.mk \
  $(CELL_LIBERTY) $(SRAM_LIBERTY) $(SRAM_MODELS)

$(EQ_DIR)/inputs.sha256: FORCE | $(SCAN_NETLIST) $(SYNTH_NETLIST)
	$(call content_stamp,$(EQ_INPUTS))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	$(call equivalence_job,$(EQ_DIR),$(RTL),$(SCAN_NETLIST),$(SYNTH_DIR))

# the routed netlist, with its clock trees, repairs and spare cells
FINAL_EQ_DIR := $(BUILD_DIR)/eqcheck_final

$(FINAL_EQ_DIR)/inputs.sha256: FORCE | $(LAYOUT_DIR)/final.v $(SYNTH_NETLIST)
	$(call content_stamp,$(EQ_INPUTS) $(LAYOUT_DIR)/final.v)

$(FINAL_EQ_DIR)/pass: $(FINAL_EQ_DIR)/inputs.sha256
	$(call equivalence_job,$(FINAL_EQ_DIR),$(RTL),$(LAYOUT_DIR)/final.v,$(SYNTH_DIR))

# Cells and area by unit, from a run that keeps the units apart
SYNTH_UNITS := lane_unit tank_combiner notch_filter delay_tracker equalizer gain_schedule dac_output register_port

$(SYNTH_DIR)/units/cells.txt: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@echo "synthesis: units kept apart"
	@SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL='$(RTL)' SYNTH_SDC_SOURCE=$(FUNC_SDC) SYNTH_UNITS='$(SYNTH_UNITS)' \
	  CELL_LIBERTY=$(CELL_LIBERTY) SRAM_LIBERTY='$(SRAM_LIBERTY)' TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  SRAM_KIT_LEFS='$(SRAM_KIT_LEFS)' SRAM_MODELS='$(SRAM_MODELS)' \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@awk '/^=== /{unit = ($$2 == "design") ? "total" : $$2} / cells$$/{printf "%-16s %7d cells %12.1f um2\n", unit, $$1, $$2}' $@

# Four-state check that no control output is unknown after reset
XCHECK_DIR    := build/xcheck
XCHECK_TB     ?= tb/xcheck_tb.sv
XCHECK_INPUTS := $(RTL) $(XCHECK_TB) $(SRAM_MODELS) $(KIT_CELLS)/verilog/primitives.v \
  $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v tools/tools.mk

$(XCHECK_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(XCHECK_INPUTS))

$(XCHECK_DIR)/pass: $(XCHECK_DIR)/inputs.sha256
	@rm -f $@
	@echo "four-state reset check"
	@$(SIM) --threads $(THREADS) -DFUNCTIONAL -DUNIT_DELAY= $(RTL) $(SRAM_MODELS) $(KIT_CELLS)/verilog/primitives.v \
	  $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v $(XCHECK_TB) --top xcheck_tb > $(XCHECK_DIR)/run.log 2>&1 \
	  || { tail -n 20 $(XCHECK_DIR)/run.log; exit 1; }
	@grep -x 'XCHECK PASS' $(XCHECK_DIR)/run.log
	@touch $@

# One bench run, built as the sign-off builds the bench, from the RTL in BENCH_RTL
# and the bench in BENCH_TB:
#   make bench-run RUN=notch_delay_random BENCH_RTL=build/scratch/rtl ARGS=+mutant=3
# It passes like a sign-off run, on a last line of BENCH PASS with no BENCH FAIL.
VERILATOR := verilator
RUN       ?= workload
BENCH_RTL ?= rtl
BENCH_TB  ?= tb
ARGS      ?=
BENCH_RUN_DIR := build/bench_run/$(subst /,_,$(BENCH_RTL))$(if $(filter-out tb,$(BENCH_TB)),_$(subst /,_,$(BENCH_TB)))
BENCH_RUN_RTL := $(BENCH_RTL)/aldan_pkg.sv $(filter-out $(BENCH_RTL)/aldan_pkg.sv,$(sort $(wildcard $(BENCH_RTL)/*.sv)))
bench_space := $(subst ,, )
BENCH_RUN_LOG := $(BENCH_RUN_DIR)/$(RUN)$(subst $(bench_space),,$(subst +,_,$(subst =,_,$(ARGS)))).log

$(BENCH_RUN_DIR)/obj/bench: $(BENCH_RUN_RTL) $(BENCH_TB)/aldan_tb_pkg.sv $(BENCH_TB)/aldan_scp_tb.sv $(SRAM_MODELS)
	@mkdir -p $(BENCH_RUN_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_RUN_DIR)/obj --top-module aldan_scp_tb -o bench \
	  -I$(BENCH_TB) -I$(BENCH_RTL) $(KIT_CELLS)/verilog/primitives.v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	  $(BENCH_RUN_RTL) $(BENCH_TB)/aldan_tb_pkg.sv $(BENCH_TB)/aldan_scp_tb.sv > $(BENCH_RUN_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_RUN_DIR)/build.log; exit 1; }

bench-run: $(BENCH_RUN_DIR)/obj/bench
	$(BENCH_RUN_DIR)/obj/bench +test=$(RUN) $(ARGS) +period_ns=12.5 > $(BENCH_RUN_LOG) 2>&1; \
	  status=$$?; grep -E '^ERROR|^BENCH' $(BENCH_RUN_LOG) | tail -n 4; \
	  test $$status -eq 0 && ! grep -q '^BENCH FAIL' $(BENCH_RUN_LOG) && \
	  grep -E '^BENCH (PASS|FAIL)' $(BENCH_RUN_LOG) | tail -n 1 | grep -qx 'BENCH PASS'
