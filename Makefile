# Aldan-SCP: synthesis, layout to detailed placement, equivalence and sign-off

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

DESIGN := aldan_scp
export PDK_ROOT ?= /opt/pdk

# configurations: aldan_scp, or the same netlist on a smaller outline
CONFIGURATIONS := aldan_scp aldan_scp_compact
CONFIGURATION  ?= aldan_scp
ifeq ($(filter $(CONFIGURATION),$(CONFIGURATIONS)),)
$(error CONFIGURATION is one of $(CONFIGURATIONS))
endif
include flow/config/$(CONFIGURATION).mk
CONFIG := signoff/$(CONFIGURATION).toml

# kit
KIT_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAMS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
TECH_LEF     := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF     := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef
CELL_LIBERTY := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_KIT_LEFS := $(SRAM_MACROS:%=$(KIT_SRAMS)/lef/%.lef)
SRAM_MODELS  := $(SRAM_MACROS:%=$(KIT_SRAMS)/verilog/%.v)

# The SRAMs' 0.04 ns limit on address and mask pins stops repair at the slow
# corner, so synthesis and layout read run-time copies of their views without it.
SRAM_LIBERTY := $(SRAM_MACROS:%=build/kit/%_TT_1p8V_25C.lib)

# sources
RTL       := rtl/aldan_pkg.sv $(filter-out rtl/aldan_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CAPTURE_SDC := constraints/capture.sdc

# layout results that later stages read
LAYOUT_DIR   := $(BUILD_DIR)/layout
SCAN_NETLIST := $(LAYOUT_DIR)/3_place.v
PLACED_DEF   := $(LAYOUT_DIR)/4_detail.def

# Content stamps: a stage depends on a stamp of its inputs, which is rewritten
# only when their content changes, so a new date alone redoes nothing.
# $(call content_stamp,FILES) is the recipe of a stamp that depends on FORCE.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all docs congestion-map synth synth-units equivalence final-equivalence xcheck early bench bench-run model scan-sim sram-slew sram-drivers elastic-proof signoff-run sram-slew-final power-breakdown gate-assertions change-faults ci signoff clean FORCE
FORCE:

all: synth

include tools/tools.mk
include flow/layout.mk
include scripts/scan.mk
include flow/backend.mk
include flow/handoff.mk

synth: $(SYNTH_NETLIST)
equivalence: $(EQ_DIR)/pass
final-equivalence: $(FINAL_EQ_DIR)/pass
synth-units: $(SYNTH_DIR)/units/cells.txt
xcheck: $(XCHECK_DIR)/pass

$(SCAN_NETLIST): $(LAYOUT_DIR)/3_place.odb
$(PLACED_DEF): $(LAYOUT_DIR)/4_detail.odb

# run-time SRAM views
build/kit/%_TT_1p8V_25C.lib: $(KIT_SRAMS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# Sign-off checks before routing, each into a folder of its own. The command
# refuses a folder that holds other files, so stamps lie beside them.
SIGNOFF_INPUTS := $(CONFIG) signoff/$(CONFIGURATION).limits.toml signoff/aldan_scp_common.toml signoff/pending design.json $(FUNC_SDC) $(SHIFT_SDC) \
  $(CAPTURE_SDC)
STAMPS := $(BUILD_DIR)/signoff/stamps

$(STAMPS)/early.sha256: FORCE | $(PLACED_DEF)
	$(call content_stamp,$(SIGNOFF_INPUTS) $(PLACED_DEF))

$(STAMPS)/early.pass: $(STAMPS)/early.sha256
	@rm -f $@
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early
	@touch $@

early: $(STAMPS)/early.pass

BENCH_CHECKS := lock,design,bench,coverage,mutants

$(STAMPS)/bench.sha256: FORCE
	$(call content_stamp,$(SIGNOFF_INPUTS) $(RTL) $(wildcard tb/*.sv tb/*.svh tb/pending) \
	  $(shell find tests/cases -type f 2>/dev/null | sort))

$(STAMPS)/bench.pass: $(STAMPS)/bench.sha256
	@rm -f $@
	signoff run $(CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/bench
	@touch $@

bench: $(STAMPS)/bench.pass

# congestion map of the global route, from the router's guides
CONGESTION_PICTURE := runs/$(CONFIGURATION)_congestion.png

congestion-map: $(LAYOUT_DIR)/7_groute.odb
	$(PYTHON) scripts/congestion_map.py --def $(LAYOUT_DIR)/7_groute.def --guide $(LAYOUT_DIR)/7_groute.guide \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) --title "$(CONFIGURATION), global route" \
	  --output $(CONGESTION_PICTURE)

# every reStructuredText file of the repository, read as docutils reads it
docs:
	$(PYTHON) scripts/check_docs.py

# reference model: its own tests, and the committed cases against a fresh run
model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/make_cases.py --check

# Runs every step, each NAME or CONFIGURATION:NAME, and counts them on the last
# line: $(call run_steps,LABEL,STEPS)
define run_steps
passed=0; failed=0; \
for step in $(2); do \
  case $$step in *:*) target=$${step#*:}; name=$${step%%:*};; *) target=$$step; name=$(CONFIGURATION);; esac; \
  echo "$(1): $$step"; \
  if $(MAKE) --no-print-directory CONFIGURATION=$$name $$target; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "$(1): $$step failed"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# CI: every step runs, and the last line counts them. The compact outline is
# built to detailed placement beside the main one.
CI_STEPS := docs model synth xcheck elastic-proof place check-floorplan equivalence scan-sim early bench \
  aldan_scp_compact:place aldan_scp_compact:check-floorplan aldan_scp_compact:early

ci:
	@$(call run_steps,ci,$(CI_STEPS))

# The whole sign-off of the three modes, after routing. It runs outside CI and
# needs the routed layout.
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
SIGNOFF_OUT := build/signoff/$(CONFIGURATION)

# signoff records its main figures in runs/signoff.csv with RECORD=--record
RECORD ?=

signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(SRAM_LIBERTY)
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(RECORD)

sram-slew-final: | $(SRAM_LIBERTY)
	$(call sram_slew,$(FINAL_DEF),$(BUILD_DIR)/signoff/sram_slew/final.txt,$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef)

# The whole sign-off and our own scripts; every step runs, and the last line
# counts them.
SIGNOFF_STEPS := $(foreach name,$(CONFIGURATIONS),$(name):signoff-run $(name):sram-slew-final $(name):layout-checks \
  $(name):scan-sim-final $(name):final-equivalence) xcheck gate-assertions change-faults

signoff:
	@$(call run_steps,signoff,$(SIGNOFF_STEPS))

# Faults planted by hand in the DAC format and clip logic of functional change 1,
# each switched on by +fault=N in one copy of the RTL, against the bench chains
# that sign-off runs
FAULTS_DIR := build/change_faults

change-faults:
	$(PYTHON) scripts/dac_format_faults.py --source rtl --bench-tb tb --design design.json --out $(FAULTS_DIR) \
	  --make '$(MAKE)' --threads $(THREADS)

# The overflow synchronizer's surviving mutant proved to change no output of the elastic
# buffer, in both readings of an inverted q. The same proof must find the two visible
# changes that follow it.
elastic-proof:
	$(PYTHON) scripts/elastic_proof.py --work build/proof overflow_sync_output:equivalent \
	  overflow_sync_register:equivalent overflow_limit:different ack_sync_output:different

# SRAM address and mask pins at tt, against the macros' own 0.04 ns limit, and the
# other SRAM input pins' figures beside the views' characterized range:
# $(call sram_slew,DEF,REPORT,SPEF or nothing)
define sram_slew
	@mkdir -p $(dir $(2))
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_KIT_LEFS='$(SRAM_KIT_LEFS)' SRAM_LIBERTY='$(SRAM_LIBERTY)' \
	  KIT_CELLS=$(KIT_CELLS) DEF=$(1) SDC=$(FUNC_SDC) REPORT=$(2) $(if $(3),SPEF=$(3)) \
	  $(OPENROAD) scripts/sram_pin_slew.tcl > $(basename $(2)).log 2>&1 || { tail -n 5 $(basename $(2)).log; exit 1; }
	@grep '^sram pin slew' $(basename $(2)).log
endef

sram-slew: $(PLACED_DEF) | $(SRAM_LIBERTY)
	$(call sram_slew,$(PLACED_DEF),$(BUILD_DIR)/signoff/sram_slew/placed.txt)

# Output transition of the candidate pin drivers into an SRAM address pin (6.89 fF)
# alone and with the median and longest stubs of the routed buf_12 layout at tt
# (2.11 and 4.35 fF of wire), from the cells' tt and ss tables
SRAM_PIN_LOADS   := pin=0.00689 median=0.00900 longest=0.01124
SRAM_PIN_DRIVERS := buf_8 buf_12 buf_16 clkbuf_8 clkbuf_16 bufbuf_16 inv_8 inv_12 inv_16 clkinv_8 clkinv_16 \
  bufinv_8 bufinv_16

sram-drivers:
	@mkdir -p build/signoff/sram_slew
	$(PYTHON) scripts/pin_driver_table.py --liberty tt=$(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --liberty ss=$(CELL_LIBERTY) $(SRAM_PIN_LOADS:%=--load %) --pre-driver sky130_fd_sc_hd__bufinv_16 \
	  --pre-driver sky130_fd_sc_hd__inv_8 $(SRAM_PIN_DRIVERS:%=sky130_fd_sc_hd__%) | tee build/signoff/sram_slew/drivers.txt

# Sign-off's power per instance by unit, register group and SRAM, against its power_mw
POWER_BREAKDOWN := $(BUILD_DIR)/signoff/power_breakdown

power-breakdown:
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	$(PYTHON) scripts/power_breakdown.py --instances $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	  --limits signoff/$(CONFIGURATION).limits.toml --netlist $(FINAL).v --lef $(CELL_LEF) \
	  --liberty $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_MACROS:%=--liberty $(KIT_SRAMS)/lib/%_TT_1p8V_25C.lib) \
	  --csv $(POWER_BREAKDOWN).csv > $(POWER_BREAKDOWN).txt || { cat $(POWER_BREAKDOWN).txt; exit 1; }
	@cat $(POWER_BREAKDOWN).txt

# Gated SRAM port clocks against their selects in the testbench runs that use those
# ports, with the checks of tb/gate_assertions.sv bound into the RTL in GATE_RTL:
#   make gate-assertions GATE_RTL=build/gate_faults/read_open/rtl
# Every run must end in BENCH PASS with no check failed, and every port must be
# selected in some run. The error limit lets a run go on after a failed check, so
# that it still prints its counts.
GATE_RTL  ?= rtl
GATE_RUNS ?= workload regs eq_lms gain_tracker
GATE_DIR  := build/gate_assertions/$(subst /,_,$(GATE_RTL))
GATE_RUN_RTL := $(GATE_RTL)/aldan_pkg.sv $(filter-out $(GATE_RTL)/aldan_pkg.sv,$(sort $(wildcard $(GATE_RTL)/*.sv)))
GATE_PORTS := u_eq.u_coef port0,u_eq.u_coef port1,u_gain.u_table port0,u_gain.u_table port1

$(GATE_DIR)/obj/bench: $(GATE_RUN_RTL) tb/aldan_tb_pkg.sv tb/aldan_scp_tb.sv tb/gate_assertions.sv $(SRAM_MODELS)
	@mkdir -p $(GATE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(GATE_DIR)/obj --top-module aldan_scp_tb -o bench \
	  -Itb -I$(GATE_RTL) $(KIT_CELLS)/verilog/primitives.v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	  $(GATE_RUN_RTL) tb/aldan_tb_pkg.sv tb/aldan_scp_tb.sv tb/gate_assertions.sv > $(GATE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(GATE_DIR)/build.log; exit 1; }

gate-assertions: $(GATE_DIR)/obj/bench
	@rm -f $(GATE_DIR)/*.log $(GATE_DIR)/*.status
	@printf '%s\n' $(GATE_RUNS) | xargs -P $(THREADS) -I {} bash -c '$(GATE_DIR)/obj/bench +test={} +period_ns=12.5 \
	  +verilator+error+limit+100 > $(GATE_DIR)/{}.log 2>&1; echo $$? > $(GATE_DIR)/{}.status'
	@failed=0; \
	for run in $(GATE_RUNS); do \
	  log=$(GATE_DIR)/$$run.log; \
	  status=$$(cat $(GATE_DIR)/$$run.status); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); \
	  errors=$$(grep -c '%Error' $$log || true); \
	  grep '^GATE ' $$log | sed "s/^/$$run: /" || true; \
	  if [ "$$status" = 0 ] && [ "$$bench" = 'BENCH PASS' ] && ! grep -q '^BENCH FAIL' $$log && [ "$$errors" = 0 ]; then \
	    echo "$$run: pass"; \
	  else \
	    grep '%Error' $$log | head -n 4 || true; \
	    echo "$$run: fail, exit $$status, $${bench:-no BENCH line}, $$errors simulator errors"; failed=1; \
	  fi; \
	done; \
	awk -v ports='$(GATE_PORTS)' -v runs=$(words $(GATE_RUNS)) ' \
	  /^GATE / { \
	    if ($$0 !~ /^GATE [^ ]+ port[01]: [0-9]+ selected cycles, [0-9]+ edges, [0-9]+ errors in [0-9]+ cycles$$/) { \
	      print "unparsed: " $$0; bad = 1; next \
	    } \
	    port = $$2 " " substr($$3, 1, 5); seen[port]++; selected[port] += $$4; edges[port] += $$7; errors[port] += $$9 \
	  } \
	  END { \
	    count = split(ports, names, ","); \
	    for (i = 1; i <= count; i++) { \
	      port = names[i]; \
	      printf "GATE %s: %d selected cycles, %d edges, %d errors over %d of %d runs\n", port, selected[port], \
	        edges[port], errors[port], seen[port], runs; \
	      if (seen[port] != runs || errors[port] > 0 || selected[port] == 0) bad = 1; \
	      if (selected[port] == 0) print "GATE " port ": never selected, so its checks did not run"; \
	    } \
	    exit bad \
	  }' $(GATE_RUNS:%=$(GATE_DIR)/%.log) || failed=1; \
	if [ $$failed = 0 ]; then echo "gate-assertions: pass"; else echo "gate-assertions: FAIL"; exit 1; fi

clean:
	rm -rf build/kit build/synth build/layout build/eqcheck build/eqcheck_final build/xcheck build/signoff build/scan build/handoff build/proof \
	  build/bench_run build/gate_assertions build/aldan_scp_compact build/change_faults
