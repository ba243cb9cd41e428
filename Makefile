# Tourmalet-LSU build and checks

THREADS ?= 8
SIGNOFF ?= signoff
BUILD = build

.PHONY: all ci check bench mutants early floorplan-check reset-check probes model place views handoff handoff-sdc signoff tile-signoff top-signoff signoff-scripts clean

all: handoff

include flow/flow.mk
-include model/model.mk

# Continuous integration
ci: check place early floorplan-check reset-check

# Run the bench, its coverage and the mutants at both levels
check:
	$(SIGNOFF) run signoff/lsu_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/lsu_tile
	$(SIGNOFF) run signoff/tourmalet_lsu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/tourmalet_lsu

bench:
	$(SIGNOFF) run signoff/tourmalet_lsu.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/bench

# Place the tile and synthesise the top
# Top synthesis needs only the tile's pins, which the placed tile's views give.
place:
	$(MAKE) tile-place top-synth TILE_STAGE=3_place

# Judge constraints and taps before routing
early: place
	$(SIGNOFF) run signoff/lsu_tile.toml --early $(BUILD)/lsu_tile/placed.odb -j $(THREADS) --out $(BUILD)/ci/lsu_tile.early
	$(SIGNOFF) run signoff/tourmalet_lsu.toml --early $(BUILD)/tourmalet_lsu/synth.v -j $(THREADS) --out $(BUILD)/ci/tourmalet_lsu.early

# Hold the placed tile to the floorplan and scan targets
floorplan-check: tile-place
	openroad -python -exit scripts/check_floorplan.py lsu_tile $(BUILD)/lsu_tile/placed.odb flow/lsu_tile/config.mk

# Four-state reset on both levels' RTL, and that check on a bad input (it must fail)
reset-check:
	scripts/reset_four_state.py lsu_tile
	scripts/reset_four_state.py tourmalet_lsu
	scripts/probe_checks.py --only reset_four_state.py

# Each own check on a bad input made from this build's results: each must fail
probes:
	scripts/probe_checks.py

views: tile-views top-views

# Hand-off views of both levels
HANDOFF = $(BUILD)/handoff
TILE_FINAL = $(BUILD)/lsu_tile/orfs/results/asap7/lsu_tile/base
TOP_FINAL = $(BUILD)/tourmalet_lsu/orfs/results/asap7/tourmalet_lsu/base
handoff: views
	mkdir -p $(HANDOFF)/lsu_tile $(HANDOFF)/tourmalet_lsu
	cp $(TILE_FINAL)/6_final.gds $(HANDOFF)/lsu_tile/lsu_tile.gds
	cp $(TILE_FINAL)/6_final.v $(HANDOFF)/lsu_tile/lsu_tile.v
	cp $(TILE_FINAL)/6_final.spef $(HANDOFF)/lsu_tile/lsu_tile.spef
	cp $(BUILD)/lsu_tile/lsu_tile.lef $(BUILD)/lsu_tile/lsu_tile_*.lib $(HANDOFF)/lsu_tile/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.spef
	cp $(BUILD)/tourmalet_lsu/tourmalet_lsu.lef $(BUILD)/tourmalet_lsu/tourmalet_lsu_*.lib $(HANDOFF)/tourmalet_lsu/
	$(PYTHON_EXE) scripts/handoff_gds_count.py $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.gds
	$(PYTHON_EXE) scripts/handoff_gds_count.py --probe $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.gds
	@echo "handoff: views of both levels in $(HANDOFF); the SDC of each mode follows sign-off (make signoff)"

# Shipped SDC of each level, mode and corner
# The constraints count port budgets from the register clock pin nearest the mean clock
# arrival, which sign-off's helper finds on the extracted design. Each shipped file names
# that pin, as found on sign-off's parasitics, so it stands alone; the check times each
# file on the final netlist and parasitics and compares the slacks with sign-off's.
handoff-sdc:
	for level in lsu_tile tourmalet_lsu; do for mode in func shift; do for corner in SS FF; do \
	  SHIPPED_LEVEL=$$level SHIPPED_MODE=$$mode SHIPPED_CORNER=$$corner openroad -no_splash -threads 1 -exit scripts/write_shipped_sdc.tcl || exit 1; \
	done; done; done
	SHIPPED_LEVEL=lsu_tile SHIPPED_JOBS=$(THREADS) openroad -no_splash -threads 1 -exit scripts/check_shipped_sdc.tcl
	SHIPPED_LEVEL=lsu_tile SHIPPED_PROBE=1 openroad -no_splash -threads 1 -exit scripts/check_shipped_sdc.tcl
	SHIPPED_LEVEL=tourmalet_lsu SHIPPED_JOBS=$(THREADS) openroad -no_splash -threads 1 -exit scripts/check_shipped_sdc.tcl
	SHIPPED_LEVEL=tourmalet_lsu SHIPPED_PROBE=1 openroad -no_splash -threads 1 -exit scripts/check_shipped_sdc.tcl

# Sign-off of every level from the routed databases, then the project's own checks
# The tile's sign-off run and its own checks go side by side with the top's build, which
# needs only the tile's views; the top's run reads the tile's (its levels check). Each
# tool keeps its fixed thread count, so running side by side changes only the time.
SIGNOFF_LOGS = $(BUILD)/logs
TILE_SIGNOFF_THREADS ?= 4
signoff: tile-views
	scripts/run_jobs.py --jobs 2 --logs $(SIGNOFF_LOGS)/tile_and_top \
	  tile_signoff="$(MAKE) --no-print-directory tile-signoff" \
	  top_views="$(MAKE) --no-print-directory handoff"
	$(MAKE) --no-print-directory top-signoff

# The tile's sign-off run, then its own checks side by side
tile-signoff: tile-views
	$(SIGNOFF) run signoff/lsu_tile.toml -j $(TILE_SIGNOFF_THREADS) --record
	scripts/run_jobs.py --jobs 3 --logs $(SIGNOFF_LOGS)/tile_checks \
	  scan_shift="scripts/scan_shift.py lsu_tile $(TILE_FINAL)/6_final.v --threads 2" \
	  reset_netlist="scripts/reset_four_state.py lsu_tile --netlist $(TILE_FINAL)/6_final.v" \
	  floorplan="openroad -python -exit scripts/check_floorplan.py lsu_tile $(BUILD)/signoff/lsu_tile/layout/final.odb flow/lsu_tile/config.mk"

# The top's bump feed points follow its M9 straps: they are written again from the
# routed top before its run (the committed file changes only with the outline or grid).
# The checks that read only the netlists (scan shift, four-state reset) go beside the
# top's sign-off run; those that read its results (flat timing, floorplan, SLVT, IR) and
# the shipped SDC's check follow it, four at a time.
TOP_NETLIST_CHECKS = \
  scan_shift="scripts/scan_shift.py tourmalet_lsu $(TOP_FINAL)/6_final.v --tile $(TILE_FINAL)/6_final.v --threads 4" \
  reset_rtl="scripts/reset_four_state.py lsu_tile && scripts/reset_four_state.py tourmalet_lsu" \
  reset_netlist="scripts/reset_four_state.py tourmalet_lsu --netlist $(TOP_FINAL)/6_final.v --tile $(TILE_FINAL)/6_final.v"
TOP_RESULT_CHECKS = \
  flat_timing="sta -no_splash -exit scripts/flat_timing.tcl" \
  floorplan="openroad -python -exit scripts/check_floorplan.py tourmalet_lsu $(BUILD)/signoff/tourmalet_lsu/layout/final.odb flow/tourmalet_lsu/config.mk" \
  slvt="python3 scripts/slvt_share.py" \
  ir_hierarchy="python3 scripts/ir_hierarchy.py" \
  ir_maps="python3 scripts/ir_maps.py $(BUILD)/signoff/lsu_tile --out $(BUILD)/ir_maps && python3 scripts/ir_maps.py $(BUILD)/signoff/tourmalet_lsu --out $(BUILD)/ir_maps"
top-signoff: handoff
	openroad -python -exit scripts/bump_sources.py $(TOP_FINAL)/6_final.odb signoff/tourmalet_lsu.bumps.toml
	scripts/run_jobs.py --jobs 4 --logs $(SIGNOFF_LOGS)/top_signoff \
	  signoff="$(SIGNOFF) run signoff/tourmalet_lsu.toml -j $(THREADS) --record" \
	  $(TOP_NETLIST_CHECKS)
	scripts/run_jobs.py --jobs 4 --logs $(SIGNOFF_LOGS)/top_checks \
	  $(TOP_RESULT_CHECKS) \
	  shipped_sdc="$(MAKE) --no-print-directory handoff-sdc"
	scripts/probe_checks.py

# Every project check on results already signed off, four at a time
signoff-scripts:
	scripts/run_jobs.py --jobs 4 --logs $(SIGNOFF_LOGS)/top_checks \
	  $(TOP_NETLIST_CHECKS) \
	  $(TOP_RESULT_CHECKS)
	scripts/probe_checks.py

clean:
	rm -rf $(BUILD)/lsu_tile $(BUILD)/tourmalet_lsu $(BUILD)/ci
