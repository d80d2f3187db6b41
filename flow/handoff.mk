# Hand-off views of both levels from their final layouts and sign-off's
# parasitics, each view read back once

# Each variant's views go to its own hand-off folder (build/handoff,
# build/handoff_tall, build/handoff_fast and build/handoff_gain16); the
# partition's keep the name brx_chain in each.
HANDOFF_CHAIN_LAYOUT ?= $(CHAIN_BUILD)
# The delivered block is the top after its ECO. The derivative's top is laid
# out from the delivered function, so it has no ECO.
HANDOFF_TOP_LAYOUT ?= build/top_eco
HANDOFF_TOP_PARASITICS ?= build/signoff/brisling_rxic_eco/parasitics
# The ECO changed only the final database, so the hold-buffer report of the
# changed top reads its base's stages before that, and counts the spares that
# the ECO used as design cells.
HANDOFF_STAGES_top ?= $(TOP_BUILD)
HANDOFF_USED_SPARES_top ?= $(HANDOFF_TOP_LAYOUT)/reports/used_spares.txt
handoff_stage_db = $(if $(filter final,$(2)),$(3),$(or $(HANDOFF_STAGES_$(1)),$(3)))/$(2).odb
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The partition's views are written before the top's layout, so its
# parasitics come from a sign-off run of their own on the routed partition.
# That run's SPEF equals the whole sign-off run's, which make signoff checks.
chain_view_signoff = build/signoff/$(basename $(notdir $(call signoff_config,$(1))))_views
chain_view_parasitics = $(call chain_view_signoff,$(1))/parasitics
HANDOFF_CHAIN_PARASITICS := $(call chain_view_parasitics,chain)

# $(1) partition level tag
define view_parasitics_rule
$(call level_build,$(1))/stamps/view_parasitics.sha256: FORCE $(call level_build,$(1))/final.def
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $(wildcard signoff/brx_chain*.toml),$$(SIGNOFF))

$(call level_build,$(1))/view_parasitics.done: $(call level_build,$(1))/stamps/view_parasitics.sha256
	@rm -f $$@
	$$(SIGNOFF) run $(call signoff_config,$(1)) --only parasitics --out $(call chain_view_signoff,$(1))
	@for corner in $$(HANDOFF_CORNERS); do test -s $(call chain_view_parasitics,$(1))/$$$$corner.spef \
	  || { echo "FAIL: no $$$$corner parasitics in $(call chain_view_parasitics,$(1))"; exit 1; }; done
	touch $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call chain_view_parasitics,$(1))/$(corner).spef): $(call level_build,$(1))/view_parasitics.done ;

# the partition's whole sign-off run against the run that the views read
.PHONY: check-view-parasitics$(call level_suffix,$(1))
check-view-parasitics$(call level_suffix,$(1)):
	@for corner in $$(HANDOFF_CORNERS); do \
	  if cmp -s <(grep -v '^\*DATE' $(call chain_view_parasitics,$(1))/$$$$corner.spef) \
	      <(grep -v '^\*DATE' build/signoff/$(basename $(notdir $(call signoff_config,$(1))))/parasitics/$$$$corner.spef); then \
	    echo "PASS $(basename $(notdir $(call signoff_config,$(1)))) $$$$corner parasitics of the views equal the sign-off run's"; \
	  else echo "FAIL $(basename $(notdir $(call signoff_config,$(1)))) $$$$corner parasitics of the views differ from the sign-off run's"; exit 1; fi; done
endef

$(foreach level,$(CHAIN_LEVELS),$(eval $(call view_parasitics_rule,$(level))))

# Hold repair runs from the clock tree on, so the stage databases before it
# hold no hold buffers.
HANDOFF_HOLD_STAGES := $(wordlist 9,$(words $(LAYOUT_STAGES)),$(LAYOUT_STAGES)) final

# Largest difference in port slack between a level and its timing view.
# Written on sign-off's parasitics, the views of both levels came within
# 1.2 ps of their levels at every port and corner, the raw resets aside.
HANDOFF_TOLERANCE_PS := 2

handoff_lefs = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(call level_srams,$(1)),$(or $(filter %/$(macro).lef,$(call level_macro_lefs,$(1))),$(PLATFORM_DIR)/lef/$(macro).lef)) \
  $(call chain_abstract,$(1))/brx_chain.lef
HANDOFF_LEFS = $(call handoff_lefs,top)

# $(1) folder, $(2) name of the copy, $(3) file to copy
define handoff_copy
$(1)/stamps/$(2).sha256: FORCE $(3)
	$$(call content_stamp,$$@,$(3),)

$(1)/$(2): $(1)/stamps/$(2).sha256
	cp $(3) $$@
endef

# In shift mode the views and their read-back leave scan_en and scan_mode
# free, so that their arcs are timed. The partition's view of both modes
# keeps its functional arcs where both modes clock a port from the same pin,
# so in shift mode only its scan ports are held to the level; the shift view
# is read back at every port. The top's shift arcs all count from scan_clk,
# which the functional view has no arc from.
HANDOFF_FREE_func :=
HANDOFF_FREE_shift := scan_en scan_mode
HANDOFF_SHIFT_PORTS_brx_chain := scan_*
HANDOFF_SHIFT_PORTS_brisling_rxic := *

# $(1) level, $(2) design, $(3) layout folder, $(4) netlist, $(5) constraints, $(6) corner,
# $(7) report name, $(8) Liberty view, $(9) mode, $(10) ports compared
define handoff_readback
$(call handoff_dir,$(1))/$(2)/stamps/views_$(7).sha256: FORCE $(call handoff_dir,$(1))/$(2)/$(2).lef $(call handoff_dir,$(1))/$(2)/$(8) \
    $(call handoff_dir,$(1))/$(2)/$(2).v $(3)/final.def $(call handoff_dir,$(1))/$(2)/check/ports_$(9)_$(6).txt $(call handoff_dir,$(1))/$(2)/$(2)_$(9).sdc
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_readback.tcl flow/handoff_common.tcl $(call level_settings_files,$(1)) $$(FLOW_COMMON),$$(FLOW_SETTINGS) | $$(HANDOFF_TOLERANCE_PS) | $$(HANDOFF_FREE_$(9)) | $(10))

$(call handoff_dir,$(1))/$(2)/check/views_$(7).rpt: $(call handoff_dir,$(1))/$(2)/stamps/views_$(7).sha256
	$$(call run_pnr,$(1),$(call handoff_dir,$(1))/$(2),flow/handoff_readback.tcl,$(4),$(5),$(6),views_$(7),\
	  HANDOFF_LEF=$(call handoff_dir,$(1))/$(2)/$(2).lef HANDOFF_LIB=$(call handoff_dir,$(1))/$(2)/$(8) \
	  HANDOFF_NETLIST=$(call handoff_dir,$(1))/$(2)/$(2).v HANDOFF_DEF=$(3)/final.def HANDOFF_PORTS=$(call handoff_dir,$(1))/$(2)/check/ports_$(9)_$(6).txt \
	  HANDOFF_SDC=$(call handoff_dir,$(1))/$(2)/$(2)_$(9).sdc HANDOFF_MODE=$(9) HANDOFF_FREE_PORTS="$$(HANDOFF_FREE_$(9))" \
	  HANDOFF_COMPARE_PORTS="$(10)" HANDOFF_REPORT=$$@ HANDOFF_TOLERANCE_PS=$$(HANDOFF_TOLERANCE_PS))
endef

# $(1) level tag, $(2) design, $(3) layout folder, $(4) parasitics folder, $(5) constraints,
# $(6) netlist, $(7) partition views of the corner %
define handoff_level
# layout, netlist and parasitics as they are
$(call handoff_copy,$(call handoff_dir,$(1))/$(2),$(2).gds,$(3)/final.gds)
$(call handoff_copy,$(call handoff_dir,$(1))/$(2),$(2).v,$(3)/final.v)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(call handoff_dir,$(1))/$(2),$(2)_$(corner).spef,$(4)/$(corner).spef))

# LEF abstract
$(call handoff_dir,$(1))/$(2)/stamps/lef.sha256: FORCE $(3)/final.odb
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/abstract_lef.tcl $(call level_settings_files,$(1)) $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(call handoff_dir,$(1))/$(2)/$(2).lef: $(call handoff_dir,$(1))/$(2)/stamps/lef.sha256
	$$(call run_pnr,$(1),$(call handoff_dir,$(1))/$(2),flow/abstract_lef.tcl,$(6),$(5),SS,handoff_lef,\
	  ABSTRACT_DB=$(3)/final.odb ABSTRACT_DIR=$(call handoff_dir,$(1))/$(2))

# timing views, one mode and corner a session, and the view of both modes
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
$(call handoff_dir,$(1))/$(2)/stamps/lib_$(mode)_$(corner).sha256: FORCE $(3)/final.odb $(4)/$(corner).spef $(subst %,$(corner),$(7))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/abstract_lib.tcl $(5) $(call level_settings_files,$(1)) $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(call handoff_dir,$(1))/$(2)/$(2)_$(corner)_$(mode).lib: $(call handoff_dir,$(1))/$(2)/stamps/lib_$(mode)_$(corner).sha256
	$$(call run_pnr,$(1),$(call handoff_dir,$(1))/$(2),flow/abstract_lib.tcl,$(6),$(5),$(corner),handoff_lib_$(mode)_$(corner),\
	  VIEW_MODE=$(mode) ABSTRACT_DB=$(3)/final.odb ABSTRACT_SPEF=$(4)/$(corner).spef ABSTRACT_LIB=$$@)
)
$(call handoff_dir,$(1))/$(2)/stamps/lib_$(corner).sha256: FORCE $(call handoff_dir,$(1))/$(2)/$(2)_$(corner)_func.lib $(call handoff_dir,$(1))/$(2)/$(2)_$(corner)_shift.lib
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/merge_views.py,)

$(call handoff_dir,$(1))/$(2)/$(2)_$(corner).lib: $(call handoff_dir,$(1))/$(2)/stamps/lib_$(corner).sha256
	python3 flow/merge_views.py --func $(call handoff_dir,$(1))/$(2)/$(2)_$(corner)_func.lib --shift $(call handoff_dir,$(1))/$(2)/$(2)_$(corner)_shift.lib \
	  --library $(2)_$(corner) --output $$@.tmp
	mv $$@.tmp $$@
)

# constraints of each mode, budgets resolved on the final layout
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_dir,$(1))/$(2)/stamps/sdc_$(mode).sha256: FORCE $(3)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(corner).spef $(subst %,$(corner),$(7)))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_sdc.tcl $(5) $(call level_settings_files,$(1)) $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(call handoff_dir,$(1))/$(2)/$(2)_$(mode).sdc: $(call handoff_dir,$(1))/$(2)/stamps/sdc_$(mode).sha256
	$$(call run_pnr,$(1),$(call handoff_dir,$(1))/$(2),flow/handoff_sdc.tcl,$(6),$(5),SS,handoff_sdc_$(mode),\
	  SIGNOFF_MODE=$(mode) HANDOFF_DB=$(3)/final.odb HANDOFF_SPEF=$(4)/%.spef HANDOFF_OUTPUT=$$@)
)

# hold buffers of each stage database, then the report
$(foreach stage,$(HANDOFF_HOLD_STAGES),
$(call handoff_dir,$(1))/$(2)/stamps/hold_$(stage).sha256: FORCE $(call handoff_stage_db,$(1),$(stage),$(3))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_hold_names.tcl,$$(FLOW_SETTINGS) | $$(HOLD_BUFFER_PATTERN))

$(call handoff_dir,$(1))/$(2)/hold/$(stage).txt: $(call handoff_dir,$(1))/$(2)/stamps/hold_$(stage).sha256
	$$(call run_pnr,$(1),$(call handoff_dir,$(1))/$(2),flow/handoff_hold_names.tcl,$(6),$(5),SS,hold_$(stage),\
	  HANDOFF_DB=$(call handoff_stage_db,$(1),$(stage),$(3)) HOLD_BUFFER_PATTERN='$$(HOLD_BUFFER_PATTERN)' HANDOFF_NAMES=$$@)
)

$(call handoff_dir,$(1))/$(2)/stamps/hold_buffers.sha256: FORCE $(3)/final.def $(foreach stage,$(HANDOFF_HOLD_STAGES),$(call handoff_dir,$(1))/$(2)/hold/$(stage).txt)
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $(call handoff_lefs,$(1)) scripts/hold_buffer_area.py scripts/layout.py,$$(HOLD_BUFFER_PATTERN) $$(HOLD_BUFFER_LIMIT_PCT))

# A report over budget is left beside the target as .new, and make fails.
$(call handoff_dir,$(1))/$(2)/$(2)_hold_buffers.rst: $(call handoff_dir,$(1))/$(2)/stamps/hold_buffers.sha256
	$(if $(HANDOFF_USED_SPARES_$(1)),USED_SPARES=$(HANDOFF_USED_SPARES_$(1))) \
	  python3 scripts/hold_buffer_area.py --level $(2)=$(3)/final.def $$(addprefix --lef ,$(call handoff_lefs,$(1))) \
	  --pattern '$$(HOLD_BUFFER_PATTERN)' --limit $$(HOLD_BUFFER_LIMIT_PCT) --report $$@.new \
	  $(foreach stage,$(HANDOFF_HOLD_STAGES),--stage $(2):$(stage)=$(call handoff_dir,$(1))/$(2)/hold/$(stage).txt)
	mv $$@.new $$@

# read-back: the level's own port timing in each mode, then the LEF and each
# Liberty view in a test placement timed against it, and each mode's
# constraints on the netlist
$(foreach corner,$(HANDOFF_CORNERS),
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_dir,$(1))/$(2)/stamps/ports_$(mode)_$(corner).sha256: FORCE $(3)/final.odb $(4)/$(corner).spef $(call handoff_dir,$(1))/$(2)/$(2)_$(mode).sdc $(subst %,$(corner),$(7))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_ports.tcl flow/handoff_common.tcl $(call level_settings_files,$(1)) $$(FLOW_COMMON),$$(FLOW_SETTINGS) | $$(HANDOFF_FREE_$(mode)))

$(call handoff_dir,$(1))/$(2)/check/ports_$(mode)_$(corner).txt: $(call handoff_dir,$(1))/$(2)/stamps/ports_$(mode)_$(corner).sha256
	$$(call run_pnr,$(1),$(call handoff_dir,$(1))/$(2),flow/handoff_ports.tcl,$(6),$(5),$(corner),ports_$(mode)_$(corner),\
	  HANDOFF_DB=$(3)/final.odb HANDOFF_SDC=$(call handoff_dir,$(1))/$(2)/$(2)_$(mode).sdc HANDOFF_SPEF=$(4)/$(corner).spef \
	  HANDOFF_FREE_PORTS="$$(HANDOFF_FREE_$(mode))" HANDOFF_PORTS=$$@)
)
$(call handoff_readback,$(1),$(2),$(3),$(6),$(5),$(corner),func_$(corner),$(2)_$(corner)_func.lib,func,*)
$(call handoff_readback,$(1),$(2),$(3),$(6),$(5),$(corner),shift_$(corner),$(2)_$(corner)_shift.lib,shift,*)
$(call handoff_readback,$(1),$(2),$(3),$(6),$(5),$(corner),$(corner),$(2)_$(corner).lib,func,*)
$(call handoff_readback,$(1),$(2),$(3),$(6),$(5),$(corner),combined_shift_$(corner),$(2)_$(corner).lib,shift,$(HANDOFF_SHIFT_PORTS_$(2)))

$(foreach mode,$(HANDOFF_MODES),
$(call handoff_dir,$(1))/$(2)/stamps/sdc_$(mode)_$(corner).sha256: FORCE $(call handoff_dir,$(1))/$(2)/$(2)_$(mode).sdc $(call handoff_dir,$(1))/$(2)/$(2).v \
    $(call handoff_dir,$(1))/$(2)/$(2)_$(corner).spef $(subst %,$(corner),$(7))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/handoff_sdc_check.tcl flow/handoff_common.tcl $(call level_settings_files,$(1)) $$(FLOW_COMMON),$$(FLOW_SETTINGS))

$(call handoff_dir,$(1))/$(2)/check/sdc_$(mode)_$(corner).rpt: $(call handoff_dir,$(1))/$(2)/stamps/sdc_$(mode)_$(corner).sha256
	$$(call run_pnr,$(1),$(call handoff_dir,$(1))/$(2),flow/handoff_sdc_check.tcl,$(6),$(5),$(corner),sdc_$(mode)_$(corner),\
	  SIGNOFF_MODE=$(mode) HANDOFF_SDC=$(call handoff_dir,$(1))/$(2)/$(2)_$(mode).sdc HANDOFF_NETLIST=$(call handoff_dir,$(1))/$(2)/$(2).v \
	  HANDOFF_SPEF=$(call handoff_dir,$(1))/$(2)/$(2)_$(corner).spef HANDOFF_REPORT=$$@)
))

handoff_views_$(1) := $(addprefix $(call handoff_dir,$(1))/$(2)/$(2),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_func.lib _$(corner)_shift.lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _hold_buffers.rst)
handoff_checks_$(1) := $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach view,func_$(corner) shift_$(corner) $(corner) combined_shift_$(corner),$(call handoff_dir,$(1))/$(2)/check/views_$(view).rpt) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(2)/check/sdc_$(mode)_$(corner).rpt))
endef

$(eval $(call handoff_level,chain,brx_chain,$(HANDOFF_CHAIN_LAYOUT),$(HANDOFF_CHAIN_PARASITICS),$(CHAIN_SDC),$(CHAIN_NETLIST),))
$(eval $(call handoff_level,top,brisling_rxic,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_PARASITICS),$(TOP_SDC),$(TOP_NETLIST),$(CHAIN_ABSTRACT)/brx_chain_%.lib))
$(eval $(call handoff_level,chain_tall,brx_chain,build/chain_tall,$(call chain_view_parasitics,chain_tall),$(CHAIN_SDC),$(CHAIN_NETLIST),))
$(eval $(call handoff_level,top_tall,brisling_rxic,build/top_tall,build/signoff/brisling_rxic_tall/parasitics,$(TOP_SDC),$(NETLIST_top_tall),\
  $(call chain_abstract,top_tall)/brx_chain_%.lib))
$(eval $(call handoff_level,chain_fast,brx_chain,build/chain_fast,$(call chain_view_parasitics,chain_fast),$(SDC_chain_fast),$(NETLIST_chain_fast),))
$(eval $(call handoff_level,top_fast,brisling_rxic,build/top_fast,build/signoff/brisling_rxic_fast/parasitics,$(SDC_top_fast),$(NETLIST_top_fast),\
  $(call chain_abstract,top_fast)/brx_chain_%.lib))
$(eval $(call handoff_level,chain_gain16,brx_chain,build/chain_gain16,$(call chain_view_parasitics,chain_gain16),$(SDC_chain_gain16),$(NETLIST_chain_gain16),))
$(eval $(call handoff_level,top_gain16,brisling_rxic,build/top_gain16,build/signoff/brisling_rxic_gain16/parasitics,$(SDC_top_gain16),$(NETLIST_top_gain16),\
  $(call chain_abstract,top_gain16)/brx_chain_%.lib))

# Every view of each variant's levels with its checksum, once every read-back passed
# $(1) variant suffix
define handoff_sum
$(call handoff_dir,top$(1))/views.sha256: $(handoff_views_chain$(1)) $(handoff_views_top$(1)) $(handoff_checks_chain$(1)) $(handoff_checks_top$(1))
	@grep -h -E '^(PASS|FAIL)' $(handoff_checks_chain$(1)) $(handoff_checks_top$(1))
	cd $(call handoff_dir,top$(1)) && sha256sum $(patsubst $(call handoff_dir,top$(1))/%,%,$(handoff_views_chain$(1)) $(handoff_views_top$(1))) > views.sha256

.PHONY: handoff$(1)
handoff$(1): $(call handoff_dir,top$(1))/views.sha256
endef

$(eval $(call handoff_sum,))
$(foreach suffix,$(VARIANT_SUFFIXES),$(eval $(call handoff_sum,$(suffix))))

# The read-back fails on the partition's view of both modes without the
# arcs of one scan input.
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)/fault
HANDOFF_FAULT_PIN := scan_in[0]

.PHONY: check-readback-fault
check-readback-fault: $(HANDOFF_DIR)/brx_chain/brx_chain_SS_func.lib $(HANDOFF_DIR)/brx_chain/brx_chain_SS_shift.lib \
    $(HANDOFF_DIR)/brx_chain/brx_chain.lef $(HANDOFF_DIR)/brx_chain/check/ports_shift_SS.txt $(HANDOFF_DIR)/brx_chain/brx_chain_shift.sdc
	@mkdir -p $(HANDOFF_FAULT_DIR)
	python3 flow/merge_views.py --func $(HANDOFF_DIR)/brx_chain/brx_chain_SS_func.lib --shift $(HANDOFF_DIR)/brx_chain/brx_chain_SS_shift.lib \
	  --library brx_chain_SS --drop '$(HANDOFF_FAULT_PIN)' --output $(HANDOFF_FAULT_DIR)/brx_chain_SS.lib
	@mkdir -p $(HANDOFF_FAULT_DIR)/logs
	@if LEVEL=chain BUILD_DIR=$(HANDOFF_FAULT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) CORNER=SS \
	  NETLIST=$(CHAIN_NETLIST) SDC_FILE=$(CHAIN_SDC) CHAIN_ABSTRACT=$(CHAIN_ABSTRACT) PNR_HOOKS=$(PNR_HOOKS) \
	  HANDOFF_LEF=$(HANDOFF_DIR)/brx_chain/brx_chain.lef HANDOFF_LIB=$(HANDOFF_FAULT_DIR)/brx_chain_SS.lib \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/brx_chain/brx_chain.v HANDOFF_DEF=$(CHAIN_BUILD)/final.def \
	  HANDOFF_PORTS=$(HANDOFF_DIR)/brx_chain/check/ports_shift_SS.txt HANDOFF_SDC=$(HANDOFF_DIR)/brx_chain/brx_chain_shift.sdc \
	  HANDOFF_MODE=shift HANDOFF_FREE_PORTS="$(HANDOFF_FREE_shift)" HANDOFF_COMPARE_PORTS="$(HANDOFF_SHIFT_PORTS_brx_chain)" \
	  HANDOFF_REPORT=$(HANDOFF_FAULT_DIR)/views_fault.rpt HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  $(PNR) flow/handoff_readback.tcl > $(HANDOFF_FAULT_DIR)/logs/views_fault.log 2>&1; then \
	  echo "FAIL: the read-back passed a view without the arcs of $(HANDOFF_FAULT_PIN)"; exit 1; fi
	@grep -F 'FAIL timing' $(HANDOFF_FAULT_DIR)/views_fault.rpt | grep -F '$(HANDOFF_FAULT_PIN)' \
	  || { echo "FAIL: the read-back failed, but not at $(HANDOFF_FAULT_PIN)"; exit 1; }
	@echo "PASS read-back fails on a view without the arcs of $(HANDOFF_FAULT_PIN)"
