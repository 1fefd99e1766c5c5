# ==========================================================================
# Makefile  Coppermine-MPT build, test and sign-off targets
# ==========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all cases model-test unit-test reset-x check-cells scan-shift flat-timing utilization power-modes power-reports final-checks final-scan final-cells
.PHONY: bench mutants early ci signoff

all: bench

include flow/flow.mk
include flow/views.mk

# --------------------------------------------------------------------------
# Model and cases
# --------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/selftest.py
	rm -rf build/cases && $(PYTHON) model/gen_cases.py --out build/cases
	diff -r --exclude='unit_*' --exclude=floorplan_bad --exclude=reset_x --exclude=cells_bad --exclude=scan_shift --exclude=flat_bad --exclude=utilization_bad --exclude=power_bad --exclude=signoff_stub --exclude=README.rst build/cases tests/cases

# Every unit test runs, whatever an earlier one gives
unit-test:
	status=0; for test in tests/unit/*/run.sh; do bash $$test || status=1; done; exit $$status

# Four-state reset check, which must pass on the RTL and fail on a copy
# with one control register's reset removed
reset-x:
	bash scripts/reset_x_check.sh
	! bash scripts/reset_x_check.sh --fault --out build/reset_x_fault

# Gated-flop and SLVT shares of both synthesized netlists, and a bad input
# that must fail
CELLS_NETLISTS ?= build/flow/tile/1_synth.v build/flow/top/1_synth.v

check-cells:
	for netlist in $(CELLS_NETLISTS); do $(PYTHON) scripts/check_cells.py $$netlist || exit 1; done
	! $(PYTHON) scripts/check_cells.py tests/cases/cells_bad/netlist.v

# Scan shift through every chain of both placed levels, and a broken chain
# that must fail
scan-shift:
	bash scripts/scan_shift.sh --level tile --database $(FLOW_BUILD)/tile/3_place.odb
	bash scripts/scan_shift.sh --level top --database $(FLOW_BUILD)/top/3_place.odb
	! bash scripts/scan_shift.sh --level tile --database $(FLOW_BUILD)/tile/3_place.odb --fault

# Flat timing, insertion delay and skew over both levels, and a two-tile
# case that must fail
FLAT_BAD = tests/cases/flat_bad

flat-timing:
	bash scripts/flat_timing.sh; status=$$?; \
	  $(PYTHON) scripts/clock_groups.py --def $(FLOW_BUILD)/top/6_final.def > build/flat_timing/clock_groups.txt; \
	  groups=$$?; cat build/flat_timing/clock_groups.txt; exit $$(( status || groups ))
	! bash scripts/flat_timing.sh --top-netlist $(FLAT_BAD)/top.v --tile-netlist $(FLAT_BAD)/tile.v \
	  --top-spef $(FLAT_BAD)/top.spef --tile-spef $(FLAT_BAD)/tile.spef --mode func=$(FLAT_BAD)/func.sdc \
	  --tiles 2 --corners slow --out build/flat_timing_bad

# Tile utilization against its 60% target, and an overfilled core that
# must fail
CHECK_UTILIZATION = openroad -exit -no_init -no_splash -python scripts/check_utilization.py

utilization:
	$(CHECK_UTILIZATION) --database $(FLOW_BUILD)/tile/6_final.odb
	! $(CHECK_UTILIZATION) --def tests/cases/utilization_bad/tile.def

# Standard-cell power at idle, quarter rate and full load, and a busy idle
# run that must fail
POWER_STAGE ?= 6_final

power-modes:
	bash scripts/power_modes.sh --stage $(POWER_STAGE) --flow $(FLOW_BUILD) --out build/power_modes
	! bash scripts/power_modes.sh --stage $(POWER_STAGE) --flow $(FLOW_BUILD) --out build/power_modes_bad \
	  --cases tests/cases/power_bad --loads idle --reference build/power_modes

# Power reports of the top database at idle, quarter rate and full load,
# and an activity that annotates no pin, which must fail. The levels'
# databases may come from other flow folders (TILE_FLOW, TOP_FLOW).
TILE_FLOW  ?= $(FLOW_BUILD)
TOP_FLOW   ?= $(FLOW_BUILD)
POWER_JOBS ?= 2
POWER_REPORTS = bash scripts/power_reports.sh --stage $(POWER_STAGE) --tile-flow $(TILE_FLOW) \
  --top-flow $(TOP_FLOW) --jobs $(POWER_JOBS)

power-reports:
	$(POWER_REPORTS) --out build/power_reports
	! $(POWER_REPORTS) --out build/power_reports_bad --loads idle --reference build/power_reports \
	  --scope power_modes_window/tb/absent

# Own checks on the final layouts of both levels
FINAL_CELLS = $(FLOW_BUILD)/tile/6_final.v $(FLOW_BUILD)/top/6_final.v

# (make -k final-checks runs every one of them, whatever fails.)
final-scan:
	bash scripts/scan_shift.sh --level tile --database $(FLOW_BUILD)/tile/6_final.odb
	bash scripts/scan_shift.sh --level top --database $(FLOW_BUILD)/top/6_final.odb

final-cells:
	$(MAKE) -s check-cells CELLS_NETLISTS="$(FINAL_CELLS)"

final-checks: final-scan final-cells utilization flat-timing power-modes

# --------------------------------------------------------------------------
# Sign-off checks on the sources
# --------------------------------------------------------------------------

bench:
	signoff run signoff/mpt_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/mpt_tile.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_tile

mutants:
	signoff run signoff/mpt_top.toml -j $(THREADS) --only mutants --out build/signoff/mutants_top

early: tile-gplace top-synth
	signoff run signoff/mpt_tile.toml -j $(THREADS) --early build/flow/tile/3_gplace.odb
	signoff run signoff/mpt_top.toml -j $(THREADS) --early build/flow/top/1_synth.v

ci:
	bash scripts/ci.sh

# Both levels from their sources to GDS, the whole sign-off of each, and
# the own checks on the final layouts
signoff:
	THREADS=$(THREADS) bash scripts/signoff_all.sh
