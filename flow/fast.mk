# Speed grade at 1,228.8 MHz: the delivered function (the patches in eco/)
# pipelined deeper by the patches in fast/, applied in that order to a copy
# of the sources, then synthesized at the grade's clocks

FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_DIR := build/fast
FAST_COPIED := rtl tb model tests design.json designs

# A trial tree may stand in for the patched copy: FAST_SRC=<tree> FAST_SYNTH=<folder>.
FAST_SRC ?= $(FAST_DIR)/src
FAST_SYNTH ?= $(FAST_DIR)

# the grade's design descriptions, in the build folder beside the copy
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_CHAIN_DESIGN := $(FAST_DIR)/brx_chain.json

$(FAST_DIR)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(FAST_PATCHES) scripts/fast_design.py \
	  $(shell find $(FAST_COPIED) -type f -not -name '*.pyc' | sort),)

$(FAST_DIR)/src/design.json: $(FAST_DIR)/src.sha256
	rm -rf $(FAST_DIR)/src && mkdir -p $(FAST_DIR)/src
	cp -r $(FAST_COPIED) $(FAST_DIR)/src/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(FAST_DIR)/src < $$patch || exit 1; done

$(FAST_DESIGN) $(FAST_CHAIN_DESIGN) &: $(FAST_DIR)/src/design.json scripts/fast_design.py
	python3 scripts/fast_design.py $(FAST_DIR)/src/design.json $(FAST_DIR)/src $(FAST_DESIGN)
	python3 scripts/fast_design.py $(FAST_DIR)/src/designs/brx_chain.json $(FAST_DIR)/src $(FAST_CHAIN_DESIGN) \
	  --runs-from $(FAST_DIR)/src/design.json

fast_files = $(addprefix $(FAST_SRC)/,$(filter-out rtl/macros/%,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))
FAST_TOP_RTL = $(call fast_files,$(FAST_SRC)/design.json)
FAST_CHAIN_RTL = $(call fast_files,$(FAST_SRC)/designs/brx_chain.json)
FAST_CHAIN_SDC := constraints/brx_chain_fast.sdc
FAST_TOP_SDC := constraints/brisling_rxic_fast.sdc

$(FAST_SYNTH)/synth_chain/inputs.sha256: FORCE $(FAST_SRC)/design.json
	$(call content_stamp,$@,$(FAST_CHAIN_RTL) $(FAST_CHAIN_SDC) tools/synth.tcl tools/tools.mk,$(CHAIN_SYNTH_SETTINGS))

$(FAST_SYNTH)/synth_chain/brx_chain.v: $(FAST_SYNTH)/synth_chain/inputs.sha256
	$(call run_synth,brx_chain,$(FAST_SYNTH)/synth_chain,$(FAST_CHAIN_RTL),$(FAST_CHAIN_SDC),,,$(CHAIN_RESETS),$(CHAIN_SYNTH_POWER))

$(FAST_SYNTH)/synth_top/inputs.sha256: FORCE $(FAST_SRC)/design.json
	$(call content_stamp,$@,$(FAST_TOP_RTL) $(FAST_TOP_SDC) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_SETTINGS))

$(FAST_SYNTH)/synth_top/brisling_rxic.v: $(FAST_SYNTH)/synth_top/inputs.sha256
	$(call run_synth,brisling_rxic,$(FAST_SYNTH)/synth_top,$(FAST_TOP_RTL),$(FAST_TOP_SDC),brx_chain,,$(TOP_RESETS))

.PHONY: fast-src fast-synth-chain fast-synth-top
fast-src: $(FAST_DESIGN) $(FAST_CHAIN_DESIGN)
fast-synth-chain: $(FAST_SYNTH)/synth_chain/brx_chain.v
fast-synth-top: $(FAST_SYNTH)/synth_top/brisling_rxic.v
