# ==========================================================================
# views.mk  Hand-off views of the top
# ==========================================================================

# The views are written from the final databases in FLOW_BUILD, which are
# only read: make views FLOW_BUILD=/path/to/flow takes another build's.
# The sessions run in VIEWS_WORK, a flow build of links to those files,
# through the stage runner, and the views are collected in VIEWS_DIR.
VIEWS_DIR    ?= $(MPT_ROOT)/build/views
VIEWS_WORK   ?= $(MPT_ROOT)/build/views_flow
VIEWS_SOURCE ?= $(FLOW_BUILD)

# The headers name the last commit that changed the sources, the flow or
# the constraints, so that a rebuild at a later commit that touches none
# of them writes the same views.
VIEWS_PATHS  := rtl flow constraints
ifndef VIEWS_COMMIT
VIEWS_COMMIT := $(shell cd $(MPT_ROOT) && git log -1 --format=%h -- $(VIEWS_PATHS))$(shell cd $(MPT_ROOT) && \
  [ -n "$$(git status --porcelain -- $(VIEWS_PATHS))" ] && echo -modified)
endif

VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift

CHECK_VIEWS  = $(PYTHON) $(MPT_ROOT)/scripts/check_views.py

.PHONY: views views-stages views-timing

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

VIEWS_LINKS = top/6_final.odb top/6_final.spef top/6_final.gds top/6_final.v tile/6_final.v tile/6_final.spef \
              tile/mpt_tile.lef $(foreach corner,$(VIEW_CORNERS),tile/mpt_tile_$(corner).lib)

# A missing or empty database fails here, ahead of any session.
views:
	@start=$$(date +%s); \
	for file in $(VIEWS_LINKS); do \
	  [ -s $(VIEWS_SOURCE)/$$file ] || { echo "views: missing $(VIEWS_SOURCE)/$$file"; exit 1; }; \
	  mkdir -p $(VIEWS_WORK)/$$(dirname $$file); \
	  ln -sfn $(abspath $(VIEWS_SOURCE))/$$file $(VIEWS_WORK)/$$file; \
	done; \
	echo "views: databases from $(abspath $(VIEWS_SOURCE)), commit $(VIEWS_COMMIT)"; \
	$(MAKE) -s --no-print-directory -f $(MPT_ROOT)/Makefile views-stages \
	  FLOW_BUILD=$(VIEWS_WORK) VIEWS_SOURCE=$(abspath $(VIEWS_SOURCE)) && \
	bash $(FLOW_SCRIPTS)/views_collect.sh $(abspath $(VIEWS_SOURCE)) $(VIEWS_WORK) $(VIEWS_DIR) $(VIEWS_COMMIT) && \
	$(CHECK_VIEWS) --folder $(VIEWS_DIR) && \
	rm -rf $(VIEWS_WORK)/bad && mkdir -p $(VIEWS_WORK)/bad && \
	awk '/^  PIN VDD$$/,/^  END VDD$$/ {next} {print}' $(VIEWS_DIR)/mpt_top.lef > $(VIEWS_WORK)/bad/mpt_top.lef && \
	! $(CHECK_VIEWS) --folder $(VIEWS_DIR) --lef $(VIEWS_WORK)/bad/mpt_top.lef > $(VIEWS_WORK)/bad/check.log && \
	echo "views: the check fails on a LEF without VDD ($(VIEWS_WORK)/bad/check.log)" && \
	echo "views: $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_WORK)/top/logs/runtimes.txt

# The LEF comes from abstract.tcl as the tile's does. Each Liberty view
# and each mode's SDC takes an OpenROAD session of its own.
VIEW_INPUTS = $(TOP_INPUTS) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
              $(TILE_BUILD)/mpt_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/mpt_tile_$(corner).lib)
VIEW_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(TILE_VIEWS)_typical.lib'

# $(1) corner
view_liberty = $(call run_stage,top,views_$(1),$(VIEW_INPUTS) $(FLOW_SCRIPTS)/views.tcl,$(TOP_BUILD)/mpt_top_$(1).lib,\
  $(call openroad_stage,top,views) VIEW_STAGE=6_final VIEW_CORNER=$(1) $(VIEW_TYPICAL) LOG=$(TOP_BUILD)/logs/views_$(1).log)

# $(1) mode
view_sdc = $(call run_stage,top,views_$(1),$(VIEW_INPUTS) $(FLOW_SCRIPTS)/views.tcl,$(TOP_BUILD)/mpt_top.$(1).sdc,\
  $(call openroad_stage,top,views) VIEW_STAGE=6_final VIEW_MODE=$(1) SDC_FILE=$(MPT_ROOT)/constraints/mpt_top.$(1).sdc \
  LOG=$(TOP_BUILD)/logs/views_$(1).log)

views-stages:
	$(call run_stage,top,views_lef,$(VIEW_INPUTS) $(FLOW_SCRIPTS)/abstract.tcl,$(TOP_BUILD)/mpt_top.lef,\
	  $(call openroad_stage,top,abstract) VIEW_STAGE=6_final)
	$(call view_liberty,slow)
	$(call view_liberty,typical)
	$(call view_liberty,fast)
	$(call view_sdc,func)
	$(call view_sdc,shift)

# --------------------------------------------------------------------------
# Liberty views against flat timing
# --------------------------------------------------------------------------

# The comparison at SS, TT and FF, then the fast view set against the slow
# flat figures, which must fail. Both run whatever the first gives.
VIEW_TIMING     = bash $(MPT_ROOT)/scripts/view_timing.sh
VIEW_TIMING_OUT ?= $(MPT_ROOT)/build/view_timing

views-timing:
	@status=0; \
	$(VIEW_TIMING) --views $(VIEWS_DIR) --out $(VIEW_TIMING_OUT) || status=1; \
	if $(VIEW_TIMING) --views $(VIEWS_DIR) --corners slow --liberty slow=$(VIEWS_DIR)/mpt_top_fast.lib \
	     --reference $(VIEW_TIMING_OUT) --out $(VIEW_TIMING_OUT)_bad > /dev/null \
	   || ! grep -q ' FAIL$$' $(VIEW_TIMING_OUT)_bad/table.txt; then \
	  echo "views-timing: the fast view passed against slow flat figures"; status=1; \
	else \
	  echo "views-timing: the fast view fails against slow flat figures ($(VIEW_TIMING_OUT)_bad/table.txt)"; \
	fi; \
	exit $$status
