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
