# Scan shift simulation of the stitched netlists, included by the Makefile

SCAN_SIMULATOR   ?= verilator
SCAN_SEED        ?= 1
SCAN_SIM_NETLIST ?= $(LAYOUT_DIR)/4_detail.v
SCAN_CHAIN_FILE  := $(LAYOUT_DIR)/scan_chains.json
SCAN_SIM_DIR     := $(BUILD_DIR)/scan/$(SCAN_SIMULATOR)

.PHONY: scan-sim scan-sim-final

$(LAYOUT_DIR)/4_detail.v: $(LAYOUT_DIR)/4_detail.odb
$(SCAN_CHAIN_FILE): $(LAYOUT_DIR)/3_place.odb

$(SCAN_SIM_DIR)/inputs.sha256: FORCE | $(SCAN_SIM_NETLIST) $(SCAN_CHAIN_FILE)
	$(call content_stamp,$(SCAN_SIM_NETLIST) $(SCAN_CHAIN_FILE) tb/scan_shift_tb.sv scripts/scan_sim.py scripts/scan.mk)

$(SCAN_SIM_DIR)/pass: $(SCAN_SIM_DIR)/inputs.sha256
	@rm -f $@
	$(PYTHON) scripts/scan_sim.py --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_CHAIN_FILE) --build $(SCAN_SIM_DIR) \
	  --simulator $(SCAN_SIMULATOR) --threads $(THREADS) --seed $(SCAN_SEED)
	@touch $@

scan-sim: $(SCAN_SIM_DIR)/pass

# The same shift through the routed netlist that the views are made from, with
# its clock trees, rewired lock-up latches, crossing scan buffers, repairs and
# spare cells. CI keeps the placed netlist above.
SCAN_FINAL_NETLIST := $(LAYOUT_DIR)/final.v
SCAN_FINAL_DIR     := $(BUILD_DIR)/scan/final_$(SCAN_SIMULATOR)

$(SCAN_FINAL_DIR)/inputs.sha256: FORCE | $(SCAN_FINAL_NETLIST) $(SCAN_CHAIN_FILE)
	$(call content_stamp,$(SCAN_FINAL_NETLIST) $(SCAN_CHAIN_FILE) tb/scan_shift_tb.sv scripts/scan_sim.py scripts/scan.mk)

$(SCAN_FINAL_DIR)/pass: $(SCAN_FINAL_DIR)/inputs.sha256
	@rm -f $@
	$(PYTHON) scripts/scan_sim.py --netlist $(SCAN_FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE) --build $(SCAN_FINAL_DIR) \
	  --simulator $(SCAN_SIMULATOR) --threads $(THREADS) --seed $(SCAN_SEED)
	@touch $@

scan-sim-final: $(SCAN_FINAL_DIR)/pass
