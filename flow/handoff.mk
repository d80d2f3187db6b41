# Hand-off views of both levels from their final layouts and sign-off's
# parasitics, each view read back once

HANDOFF_DIR ?= build/handoff
HANDOFF_CHAIN_LAYOUT ?= $(CHAIN_BUILD)
HANDOFF_TOP_LAYOUT ?= $(TOP_BUILD)
HANDOFF_CHAIN_PARASITICS ?= build/signoff/brx_chain/parasitics
HANDOFF_TOP_PARASITICS ?= build/signoff/brisling_rxic/parasitics
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Hold repair runs from the clock tree on, so the stage databases before it
# hold no hold buffers.
HANDOFF_HOLD_STAGES := $(wordlist 9,$(words $(LAYOUT_STAGES)),$(LAYOUT_STAGES)) final

# Largest difference in port slack between a level and its timing view.
# Written on sign-off's parasitics, the views of both levels came within
# 1.2 ps of their levels at every port and corner, the raw resets aside.
HANDOFF_TOLERANCE_PS := 2

HANDOFF_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(CHAIN_ABSTRACT)/brx_chain.lef

# $(1) folder, $(2) name of the copy, $(3) file to copy
define handoff_copy
$(1)/stamps/$(2).sha256: FORCE $(3)
	$$(call content_stamp,$$@,$(3),)

$(1)/$(2): $(1)/stamps/$(2).sha256
	cp $(3) $$@
endef

# $(1) level, $(2) design, $(3) layout folder, $(4) parasitics folder, $(5) constraints,
# $(6) netlist, $(7) partition views of the corner %
define handoff_level
# layout, netlist and parasitics as they are
$(call handoff_copy,$(HANDOFF_DIR)/$(2),$(2).gds,$(3)/final.gds)
$(call handoff_copy,$(HANDOFF_DIR)/$(2),$(2).v,$(3)/final.v)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(HANDOFF_DIR)/$(2),$(2)_$(corner).spef,$(4)/$(corner).spef))

# LEF abstract
$(HANDOFF_DIR)/$(2)/stamps/lef.sha256: FORCE $(3)/final.odb
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/abstract_lef.tcl flow/$(1)/settings.tcl $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(HANDOFF_DIR)/$(2)/$(2).lef: $(HANDOFF_DIR)/$(2)/stamps/lef.sha256
	$$(call run_pnr,$(1),$(HANDOFF_DIR)/$(2),flow/abstract_lef.tcl,$(6),$(5),SS,handoff_lef,\
	  ABSTRACT_DB=$(3)/final.odb ABSTRACT_DIR=$(HANDOFF_DIR)/$(2))

# timing views, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(2)/stamps/lib_$(corner).sha256: FORCE $(3)/final.odb $(4)/$(corner).spef $(subst %,$(corner),$(7))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/abstract_lib.tcl $(5) flow/$(1)/settings.tcl $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(HANDOFF_DIR)/$(2)/$(2)_$(corner).lib: $(HANDOFF_DIR)/$(2)/stamps/lib_$(corner).sha256
	$$(call run_pnr,$(1),$(HANDOFF_DIR)/$(2),flow/abstract_lib.tcl,$(6),$(5),$(corner),handoff_lib_$(corner),\
	  ABSTRACT_DB=$(3)/final.odb ABSTRACT_DIR=$(HANDOFF_DIR)/$(2) ABSTRACT_SPEF=$(4)/$(corner).spef)
)

# constraints of each mode, budgets resolved on the final layout
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(2)/stamps/sdc_$(mode).sha256: FORCE $(3)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(corner).spef $(subst %,$(corner),$(7)))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_sdc.tcl $(5) flow/$(1)/settings.tcl $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(HANDOFF_DIR)/$(2)/$(2)_$(mode).sdc: $(HANDOFF_DIR)/$(2)/stamps/sdc_$(mode).sha256
	$$(call run_pnr,$(1),$(HANDOFF_DIR)/$(2),flow/handoff_sdc.tcl,$(6),$(5),SS,handoff_sdc_$(mode),\
	  SIGNOFF_MODE=$(mode) HANDOFF_DB=$(3)/final.odb HANDOFF_SPEF=$(4)/%.spef HANDOFF_OUTPUT=$$@)
)

# hold buffers of each stage database, then the report
$(foreach stage,$(HANDOFF_HOLD_STAGES),
$(HANDOFF_DIR)/$(2)/stamps/hold_$(stage).sha256: FORCE $(3)/$(stage).odb
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_hold_names.tcl,$$(FLOW_SETTINGS) | $$(HOLD_BUFFER_PATTERN))

$(HANDOFF_DIR)/$(2)/hold/$(stage).txt: $(HANDOFF_DIR)/$(2)/stamps/hold_$(stage).sha256
	$$(call run_pnr,$(1),$(HANDOFF_DIR)/$(2),flow/handoff_hold_names.tcl,$(6),$(5),SS,hold_$(stage),\
	  HANDOFF_DB=$(3)/$(stage).odb HOLD_BUFFER_PATTERN='$$(HOLD_BUFFER_PATTERN)' HANDOFF_NAMES=$$@)
)

$(HANDOFF_DIR)/$(2)/stamps/hold_buffers.sha256: FORCE $(3)/final.def $(foreach stage,$(HANDOFF_HOLD_STAGES),$(HANDOFF_DIR)/$(2)/hold/$(stage).txt)
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $$(HANDOFF_LEFS) scripts/hold_buffer_area.py scripts/layout.py,$$(HOLD_BUFFER_PATTERN) $$(HOLD_BUFFER_LIMIT_PCT))

# A report over budget is left beside the target as .new, and make fails.
$(HANDOFF_DIR)/$(2)/$(2)_hold_buffers.rst: $(HANDOFF_DIR)/$(2)/stamps/hold_buffers.sha256
	python3 scripts/hold_buffer_area.py --level $(2)=$(3)/final.def $$(addprefix --lef ,$$(HANDOFF_LEFS)) \
	  --pattern '$$(HOLD_BUFFER_PATTERN)' --limit $$(HOLD_BUFFER_LIMIT_PCT) --report $$@.new \
	  $(foreach stage,$(HANDOFF_HOLD_STAGES),--stage $(2):$(stage)=$(HANDOFF_DIR)/$(2)/hold/$(stage).txt)
	mv $$@.new $$@

# read-back: the level's own port timing, then the LEF and Liberty in a test
# placement timed against it, and each mode's constraints on the netlist
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(2)/stamps/ports_$(corner).sha256: FORCE $(3)/final.odb $(4)/$(corner).spef $(HANDOFF_DIR)/$(2)/$(2)_func.sdc $(subst %,$(corner),$(7))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_ports.tcl flow/handoff_common.tcl flow/$(1)/settings.tcl $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(HANDOFF_DIR)/$(2)/check/ports_$(corner).txt: $(HANDOFF_DIR)/$(2)/stamps/ports_$(corner).sha256
	$$(call run_pnr,$(1),$(HANDOFF_DIR)/$(2),flow/handoff_ports.tcl,$(6),$(5),$(corner),ports_$(corner),\
	  HANDOFF_DB=$(3)/final.odb HANDOFF_SDC=$(HANDOFF_DIR)/$(2)/$(2)_func.sdc HANDOFF_SPEF=$(4)/$(corner).spef HANDOFF_PORTS=$$@)

$(HANDOFF_DIR)/$(2)/stamps/views_$(corner).sha256: FORCE $(HANDOFF_DIR)/$(2)/$(2).lef $(HANDOFF_DIR)/$(2)/$(2)_$(corner).lib \
    $(HANDOFF_DIR)/$(2)/$(2).v $(3)/final.def $(HANDOFF_DIR)/$(2)/check/ports_$(corner).txt $(HANDOFF_DIR)/$(2)/$(2)_func.sdc
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_readback.tcl flow/handoff_common.tcl flow/$(1)/settings.tcl $$(FLOW_COMMON),$$(FLOW_SETTINGS) | $$(HANDOFF_TOLERANCE_PS))

$(HANDOFF_DIR)/$(2)/check/views_$(corner).rpt: $(HANDOFF_DIR)/$(2)/stamps/views_$(corner).sha256
	$$(call run_pnr,$(1),$(HANDOFF_DIR)/$(2),flow/handoff_readback.tcl,$(6),$(5),$(corner),views_$(corner),\
	  HANDOFF_LEF=$(HANDOFF_DIR)/$(2)/$(2).lef HANDOFF_LIB=$(HANDOFF_DIR)/$(2)/$(2)_$(corner).lib \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(2)/$(2).v HANDOFF_DEF=$(3)/final.def HANDOFF_PORTS=$(HANDOFF_DIR)/$(2)/check/ports_$(corner).txt \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(2)/$(2)_func.sdc HANDOFF_REPORT=$$@ HANDOFF_TOLERANCE_PS=$$(HANDOFF_TOLERANCE_PS))

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(2)/stamps/sdc_$(mode)_$(corner).sha256: FORCE $(HANDOFF_DIR)/$(2)/$(2)_$(mode).sdc $(HANDOFF_DIR)/$(2)/$(2).v \
    $(HANDOFF_DIR)/$(2)/$(2)_$(corner).spef $(subst %,$(corner),$(7))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_sdc_check.tcl flow/handoff_common.tcl flow/$(1)/settings.tcl $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(HANDOFF_DIR)/$(2)/check/sdc_$(mode)_$(corner).rpt: $(HANDOFF_DIR)/$(2)/stamps/sdc_$(mode)_$(corner).sha256
	$$(call run_pnr,$(1),$(HANDOFF_DIR)/$(2),flow/handoff_sdc_check.tcl,$(6),$(5),$(corner),sdc_$(mode)_$(corner),\
	  SIGNOFF_MODE=$(mode) HANDOFF_SDC=$(HANDOFF_DIR)/$(2)/$(2)_$(mode).sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$(2)/$(2).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(2)/$(2)_$(corner).spef HANDOFF_REPORT=$$@)
))

handoff_views_$(2) := $(addprefix $(HANDOFF_DIR)/$(2)/$(2),.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _hold_buffers.rst)
handoff_checks_$(2) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(2)/check/views_$(corner).rpt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(2)/check/sdc_$(mode)_$(corner).rpt))
endef

$(eval $(call handoff_level,chain,brx_chain,$(HANDOFF_CHAIN_LAYOUT),$(HANDOFF_CHAIN_PARASITICS),$(CHAIN_SDC),$(CHAIN_NETLIST),))
$(eval $(call handoff_level,top,brisling_rxic,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_PARASITICS),$(TOP_SDC),$(TOP_NETLIST),$(CHAIN_ABSTRACT)/brx_chain_%.lib))

# Every view of both levels with its checksum, once every read-back passed
$(HANDOFF_DIR)/views.sha256: $(handoff_views_brx_chain) $(handoff_views_brisling_rxic) $(handoff_checks_brx_chain) $(handoff_checks_brisling_rxic)
	@grep -h -E '^(PASS|FAIL)' $(handoff_checks_brx_chain) $(handoff_checks_brisling_rxic)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(handoff_views_brx_chain) $(handoff_views_brisling_rxic)) > views.sha256

.PHONY: handoff
handoff: $(HANDOFF_DIR)/views.sha256
