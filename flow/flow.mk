# ==========================================================================
# flow.mk  Implementation targets for both levels
# ==========================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MPT_ROOT     ?= $(abspath $(FLOW_ROOT)/..)
FLOW_BUILD   ?= $(MPT_ROOT)/build/flow
FLOW_THREADS ?= $(or $(THREADS),8)
RTL_DIR      ?= $(MPT_ROOT)/rtl

SHELL := /bin/bash

FLOW_SCRIPTS := $(FLOW_ROOT)/scripts
TILE_BUILD   := $(FLOW_BUILD)/tile
TOP_BUILD    := $(FLOW_BUILD)/top
RTL_FILES     = $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh))

# The platform resets DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# A stage runs again only when the content of its inputs, or a setting
# given on make's command line, has changed. Its stamp holds the hash of
# those, and the next stage hashes the stamp. The thread counts and the
# side jobs of `make signoff` change no result and are left out.
# $(1) level, $(2) stage, $(3) inputs, $(4) output, $(5) command
STAGE_OVERRIDES = $(filter-out THREADS=% FLOW_THREADS=% SIDE_JOBS=%,$(MAKEOVERRIDES))

define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@hash=$$( (echo '$(STAGE_OVERRIDES)'; cat $(3)) | sha256sum | cut -c1-64); \
	stamp=$(FLOW_BUILD)/$(1)/$(2).stamp; \
	if [ -f $$stamp ] && [ -f $(4) ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1)-$(2): up to date"; \
	else \
	  rm -f $$stamp; \
	  start=$$(date +%s); \
	  $(5) && echo $$hash > $$stamp && \
	  echo "$(1)-$(2): $$(( $$(date +%s) - start )) s at $(FLOW_THREADS) threads" | tee -a $(FLOW_BUILD)/$(1)/logs/runtimes.txt; \
	fi; \
	test -f $$stamp
endef

# $(1) level, $(2) script
openroad_stage = $(MAKE) -s --no-print-directory -f $(FLOW_ROOT)/stage.mk run \
  MPT_ROOT=$(MPT_ROOT) FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
  RTL_DIR=$(RTL_DIR) LEVEL=$(1) SCRIPT=$(FLOW_SCRIPTS)/$(2).tcl \
  LOG=$(FLOW_BUILD)/$(1)/logs/$(2).log > /dev/null

# $(1) level, $(2) script, $(3) options of eco_retry.sh: an ECO stage,
# run again with the instance cleared when its route stops on a pin
# without access (eco_retry.sh).
ECO_RETRIES ?= 4
eco_stage = bash $(FLOW_SCRIPTS)/eco_retry.sh $(FLOW_BUILD)/$(1)/logs/$(2).log $(ECO_RETRIES) $(3) \
  MPT_ROOT=$(MPT_ROOT) FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
  RTL_DIR=$(RTL_DIR) LEVEL=$(1) SCRIPT=$(FLOW_SCRIPTS)/$(2).tcl \
  LOG=$(FLOW_BUILD)/$(1)/logs/$(2).log

# $(1) level
orfs_synth = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  NUM_CORES=$(FLOW_THREADS) MPT_ROOT=$(MPT_ROOT) RTL_DIR=$(RTL_DIR) DONT_USE_CELLS="$(ORFS_DONT_USE)"

orfs_netlist = $(FLOW_BUILD)/$(1)/orfs/results/asap7/mpt_$(1)/base/1_2_yosys.v

COMMON_INPUTS = $(FLOW_SCRIPTS)/common.tcl $(FLOW_ROOT)/stage.mk
TILE_INPUTS   = $(FLOW_ROOT)/tile/config.mk $(FLOW_ROOT)/tile/stages.mk $(wildcard $(MPT_ROOT)/constraints/mpt_tile*.sdc) $(COMMON_INPUTS)
TOP_INPUTS    = $(FLOW_ROOT)/top/config.mk $(FLOW_ROOT)/top/stages.mk $(wildcard $(MPT_ROOT)/constraints/mpt_top*.sdc) $(COMMON_INPUTS)

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-gplace tile-place tile-abstract tile-image
.PHONY: tile-cts tile-groute tile-droute tile-eco tile-close tile-swap tile-fill tile-final tile-views tile-route-image
.PHONY: top-synth top-floorplan top-scan top-pdn top-gplace top-place top-image
.PHONY: top-cts top-groute top-droute top-eco top-close top-swap top-fill top-final top-route-image
.PHONY: flow-tile flow-top flow-ci flow-check

# --------------------------------------------------------------------------
# Tile
# --------------------------------------------------------------------------

tile-synth:
	$(call run_stage,tile,synth,$(FLOW_ROOT)/tile/config.mk $(RTL_FILES),$(TILE_BUILD)/1_synth.v,\
	  (cd $(RTL_DIR) && \
	   $(call orfs_synth,tile) clean_synth > /dev/null && \
	   $(call orfs_synth,tile) $(call orfs_netlist,tile) > $(TILE_BUILD)/logs/synth.log 2>&1) && \
	  cp $(call orfs_netlist,tile) $(TILE_BUILD)/1_synth.v)

# The floorplans take the netlist's content, not the synthesis stamp, so
# that an RTL change that leaves a level's netlist as it was does not run
# that level's flow again (each level's synthesis reads every RTL file).
tile-floorplan: tile-synth
	$(call run_stage,tile,floorplan,$(TILE_INPUTS) $(TILE_BUILD)/1_synth.v $(FLOW_SCRIPTS)/floorplan_tile.tcl,\
	  $(TILE_BUILD)/2_floorplan.odb,$(call openroad_stage,tile,floorplan_tile))

tile-scan: tile-floorplan
	$(call run_stage,tile,scan,$(TILE_INPUTS) $(TILE_BUILD)/floorplan.stamp $(FLOW_SCRIPTS)/scan_replace.tcl,\
	  $(TILE_BUILD)/3_scan.odb,$(call openroad_stage,tile,scan_replace))

tile-pdn: tile-scan
	$(call run_stage,tile,pdn,$(TILE_INPUTS) $(TILE_BUILD)/scan.stamp $(FLOW_SCRIPTS)/pdn_tile.tcl,\
	  $(TILE_BUILD)/3_pdn.odb,$(call openroad_stage,tile,pdn_tile))

tile-gplace: tile-pdn
	$(call run_stage,tile,gplace,$(TILE_INPUTS) $(TILE_BUILD)/pdn.stamp $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl,\
	  $(TILE_BUILD)/3_gplace.odb,$(call openroad_stage,tile,global_place))

tile-place: tile-gplace
	$(call run_stage,tile,place,$(TILE_INPUTS) $(TILE_BUILD)/gplace.stamp $(FLOW_SCRIPTS)/detail_place.tcl,\
	  $(TILE_BUILD)/3_place.odb,$(call openroad_stage,tile,detail_place))

# The views come from the newest of the final database, the routed one
# and the placement, so that the top can start before the tile is routed,
# or before its ECO and fill.
TILE_VIEW_INPUTS = $(TILE_INPUTS) $(TILE_BUILD)/place.stamp $(FLOW_SCRIPTS)/abstract.tcl
define tile_views
	$(call run_stage,tile,abstract,$(1),$(TILE_BUILD)/mpt_tile_fast.lib,\
	  source=3_place; [ $(TILE_BUILD)/droute.stamp -nt $(TILE_BUILD)/place.stamp ] && source=5_route; \
	  [ $(TILE_BUILD)/final.stamp -nt $(TILE_BUILD)/place.stamp ] && source=6_final; \
	  echo "tile-abstract: views from $$source.odb" && \
	  $(call openroad_stage,tile,abstract) VIEW_STAGE=$$source && \
	  $(call openroad_stage,tile,abstract) VIEW_STAGE=$$source VIEW_CORNER=slow && \
	  $(call openroad_stage,tile,abstract) VIEW_STAGE=$$source VIEW_CORNER=typical && \
	  $(call openroad_stage,tile,abstract) VIEW_STAGE=$$source VIEW_CORNER=fast)
endef

tile-abstract: tile-place
	$(call tile_views,$(TILE_VIEW_INPUTS) $(wildcard $(TILE_BUILD)/droute.stamp $(TILE_BUILD)/final.stamp))

tile-image: tile-place
	$(call run_stage,tile,image,$(TILE_BUILD)/place.stamp $(FLOW_SCRIPTS)/image.tcl,\
	  $(TILE_BUILD)/mpt_tile_place.png,$(call openroad_stage,tile,image) OPENROAD_FLAGS=-gui)

tile-cts: tile-place
	$(call run_stage,tile,cts,$(TILE_INPUTS) $(TILE_BUILD)/place.stamp $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clone_gates.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl,\
	  $(TILE_BUILD)/4_cts.odb,$(call openroad_stage,tile,cts))

tile-groute: tile-cts
	$(call run_stage,tile,groute,$(TILE_INPUTS) $(TILE_BUILD)/cts.stamp $(FLOW_SCRIPTS)/groute.tcl,\
	  $(TILE_BUILD)/5_groute.odb,$(call openroad_stage,tile,groute))

tile-droute: tile-groute
	$(call run_stage,tile,droute,$(TILE_INPUTS) $(TILE_BUILD)/groute.stamp $(FLOW_SCRIPTS)/droute.tcl,\
	  $(TILE_BUILD)/5_route.odb,$(call openroad_stage,tile,droute))

# Setup and hold misses left after routing are repaired on the routed
# database, and only the nets of changed cells are routed again.
tile-eco: tile-droute
	$(call run_stage,tile,eco,$(TILE_INPUTS) $(TILE_BUILD)/droute.stamp $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/clock_split.tcl $(FLOW_SCRIPTS)/eco_route.tcl,\
	  $(TILE_BUILD)/5_eco.odb,$(call openroad_stage,tile,extract) EXTRACT_STAGE=5_route && $(call eco_stage,tile,eco))

# The closing ECO works on what the main ECO left: slew, a few setup
# paths and the router's last markers.
tile-close: tile-eco
	$(call run_stage,tile,close,$(TILE_INPUTS) $(TILE_BUILD)/eco.stamp $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_close.tcl $(FLOW_SCRIPTS)/clock_pins.tcl $(FLOW_SCRIPTS)/eco_route.tcl,\
	  $(TILE_BUILD)/5_close.odb,$(call openroad_stage,tile,extract) EXTRACT_STAGE=5_eco && $(call eco_stage,tile,eco_close))

# Threshold swaps on the extracted closing ECO, which change no wire.
tile-swap: tile-close
	$(call run_stage,tile,swap,$(TILE_INPUTS) $(TILE_BUILD)/close.stamp $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_swap.tcl,\
	  $(TILE_BUILD)/5_swap.odb,$(call openroad_stage,tile,extract) EXTRACT_STAGE=5_close && $(call openroad_stage,tile,eco_swap))

tile-fill: tile-swap
	$(call run_stage,tile,fill,$(TILE_INPUTS) $(TILE_BUILD)/swap.stamp $(FLOW_SCRIPTS)/fill.tcl,\
	  $(TILE_BUILD)/5_fill.odb,$(call openroad_stage,tile,fill))

tile-final: tile-fill
	$(call run_stage,tile,final,$(TILE_INPUTS) $(TILE_BUILD)/fill.stamp $(FLOW_SCRIPTS)/final.tcl,\
	  $(TILE_BUILD)/6_final.gds,$(call openroad_stage,tile,final))

# The same inputs as tile-abstract's once the tile is final, so that the
# two targets share one stamp and neither writes the views again.
tile-views: tile-final
	$(call tile_views,$(TILE_VIEW_INPUTS) $(TILE_BUILD)/droute.stamp $(TILE_BUILD)/final.stamp)

tile-route-image: tile-final
	$(call run_stage,tile,route_image,$(TILE_BUILD)/final.stamp $(FLOW_SCRIPTS)/route_image.tcl,\
	  $(TILE_BUILD)/mpt_tile_route.png,$(call openroad_stage,tile,route_image) OPENROAD_FLAGS=-gui)

flow-tile: tile-views tile-image tile-route-image

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

TOP_VIEWS = $(TILE_BUILD)/abstract.stamp

top-synth:
	$(call run_stage,top,synth,$(FLOW_ROOT)/top/config.mk $(RTL_FILES),$(TOP_BUILD)/1_synth.v,\
	  (cd $(RTL_DIR) && \
	   $(call orfs_synth,top) clean_synth > /dev/null && \
	   $(call orfs_synth,top) $(call orfs_netlist,top) > $(TOP_BUILD)/logs/synth.log 2>&1) && \
	  cp $(call orfs_netlist,top) $(TOP_BUILD)/1_synth.v)

top-floorplan: top-synth tile-abstract
	$(call run_stage,top,floorplan,$(TOP_INPUTS) $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) $(FLOW_SCRIPTS)/floorplan_top.tcl,\
	  $(TOP_BUILD)/2_floorplan.odb,$(call openroad_stage,top,floorplan_top))

top-scan: top-floorplan
	$(call run_stage,top,scan,$(TOP_INPUTS) $(TOP_BUILD)/floorplan.stamp $(FLOW_SCRIPTS)/scan_replace.tcl,\
	  $(TOP_BUILD)/3_scan.odb,$(call openroad_stage,top,scan_replace))

top-pdn: top-scan
	$(call run_stage,top,pdn,$(TOP_INPUTS) $(TOP_BUILD)/scan.stamp $(FLOW_SCRIPTS)/pdn_top.tcl,\
	  $(TOP_BUILD)/3_pdn.odb,$(call openroad_stage,top,pdn_top))

top-gplace: top-pdn
	$(call run_stage,top,gplace,$(TOP_INPUTS) $(TOP_BUILD)/pdn.stamp $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl,\
	  $(TOP_BUILD)/3_gplace.odb,$(call openroad_stage,top,global_place))

top-place: top-gplace
	$(call run_stage,top,place,$(TOP_INPUTS) $(TOP_BUILD)/gplace.stamp $(FLOW_SCRIPTS)/detail_place.tcl,\
	  $(TOP_BUILD)/3_place.odb,$(call openroad_stage,top,detail_place))

top-image: top-place
	$(call run_stage,top,image,$(TOP_BUILD)/place.stamp $(FLOW_SCRIPTS)/image.tcl,\
	  $(TOP_BUILD)/mpt_top_place.png,$(call openroad_stage,top,image) OPENROAD_FLAGS=-gui)

top-cts: top-place
	$(call run_stage,top,cts,$(TOP_INPUTS) $(TOP_BUILD)/place.stamp $(FLOW_SCRIPTS)/cts_top.tcl $(FLOW_SCRIPTS)/clone_gates.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl $(FLOW_SCRIPTS)/clock_split.tcl,\
	  $(TOP_BUILD)/4_cts.odb,$(call openroad_stage,top,cts_top))

top-groute: top-cts
	$(call run_stage,top,groute,$(TOP_INPUTS) $(TOP_BUILD)/cts.stamp $(FLOW_SCRIPTS)/groute.tcl $(FLOW_SCRIPTS)/groute_top.tcl,\
	  $(TOP_BUILD)/5_groute.odb,$(call openroad_stage,top,groute_top))

top-droute: top-groute
	$(call run_stage,top,droute,$(TOP_INPUTS) $(TOP_BUILD)/groute.stamp $(FLOW_SCRIPTS)/droute.tcl,\
	  $(TOP_BUILD)/5_route.odb,$(call openroad_stage,top,droute))

# Setup and hold misses left after routing are repaired on the routed
# database. The top's ECO then routes again from the guides
# (ECO_ROUTE_FROM_GUIDES), and its closing ECO reroutes only the nets of
# changed cells.
top-eco: top-droute
	$(call run_stage,top,eco,$(TOP_INPUTS) $(TOP_BUILD)/droute.stamp $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/clock_split.tcl $(FLOW_SCRIPTS)/eco_route.tcl,\
	  $(TOP_BUILD)/5_eco.odb,$(call openroad_stage,top,extract) EXTRACT_STAGE=5_route && $(call openroad_stage,top,eco))

top-close: top-eco
	$(call run_stage,top,close,$(TOP_INPUTS) $(TOP_BUILD)/eco.stamp $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_close_top.tcl $(FLOW_SCRIPTS)/eco_close.tcl $(FLOW_SCRIPTS)/clock_pins.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_retry.sh,\
	  $(TOP_BUILD)/5_close.odb,$(call openroad_stage,top,extract) EXTRACT_STAGE=5_eco && $(call eco_stage,top,eco_close_top))

# Threshold swaps on the extracted closing ECO, which change no wire.
top-swap: top-close
	$(call run_stage,top,swap,$(TOP_INPUTS) $(TOP_BUILD)/close.stamp $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_swap.tcl,\
	  $(TOP_BUILD)/5_swap.odb,$(call openroad_stage,top,extract) EXTRACT_STAGE=5_close && $(call openroad_stage,top,eco_swap))

top-fill: top-swap
	$(call run_stage,top,fill,$(TOP_INPUTS) $(TOP_BUILD)/swap.stamp $(FLOW_SCRIPTS)/fill.tcl,\
	  $(TOP_BUILD)/5_fill.odb,$(call openroad_stage,top,fill))

# The tile's GDS is merged into the top's.
top-final: top-fill tile-final
	$(call run_stage,top,final,$(TOP_INPUTS) $(TOP_BUILD)/fill.stamp $(TILE_BUILD)/final.stamp $(FLOW_SCRIPTS)/final.tcl,\
	  $(TOP_BUILD)/6_final.gds,$(call openroad_stage,top,final))

top-route-image: top-final
	$(call run_stage,top,route_image,$(TOP_BUILD)/final.stamp $(FLOW_SCRIPTS)/route_image.tcl,\
	  $(TOP_BUILD)/mpt_top_route.png,$(call openroad_stage,top,route_image) OPENROAD_FLAGS=-gui)

flow-top: top-place top-image top-route-image

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -exit -no_init -no_splash -python $(MPT_ROOT)/scripts/check_floorplan.py

# The tile through global placement, as CI runs it. The stage itself fails
# on an unconstrained endpoint, an unmatched constraint, an illegal macro
# or an unconnected supply pin. The floorplan check must then pass on the
# flow's settings and fail on the broken ones.
flow-ci: tile-gplace
	$(CHECK_FLOORPLAN) --level tile --database $(TILE_BUILD)/3_gplace.odb
	! $(CHECK_FLOORPLAN) --level tile --database $(TILE_BUILD)/3_gplace.odb \
	  --settings $(MPT_ROOT)/tests/cases/floorplan_bad/stages.mk

flow-check: tile-place top-place
	$(CHECK_FLOORPLAN) --level tile --database $(TILE_BUILD)/3_place.odb
	$(CHECK_FLOORPLAN) --level top --database $(TOP_BUILD)/3_place.odb
