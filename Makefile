# Tourmalet-LSU build and checks

THREADS ?= 8
SIGNOFF ?= signoff
BUILD = build

.PHONY: all ci check bench mutants early floorplan-check reset-check probes model place views handoff signoff signoff-runs signoff-scripts clean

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
	cp constraints/lsu_tile.sdc $(HANDOFF)/lsu_tile/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/tourmalet_lsu/tourmalet_lsu.spef
	cp $(BUILD)/tourmalet_lsu/tourmalet_lsu.lef $(BUILD)/tourmalet_lsu/tourmalet_lsu_*.lib $(HANDOFF)/tourmalet_lsu/
	cp constraints/tourmalet_lsu.sdc $(HANDOFF)/tourmalet_lsu/
	@echo "handoff: views of both levels in $(HANDOFF)"

# Sign-off of every level from the routed databases, then the project's own checks
# The tile's run must pass before the top's, whose levels check reads it.
signoff: signoff-runs signoff-scripts

# The top's bump feed points follow its M9 straps: they are written again from the
# routed top before its run (the committed file changes only with the outline or grid).
signoff-runs: handoff
	$(SIGNOFF) run signoff/lsu_tile.toml -j $(THREADS) --record
	openroad -python -exit scripts/bump_sources.py $(TOP_FINAL)/6_final.odb signoff/tourmalet_lsu.bumps.toml
	$(SIGNOFF) run signoff/tourmalet_lsu.toml -j $(THREADS) --record

signoff-scripts: signoff-runs
	scripts/scan_shift.py lsu_tile $(TILE_FINAL)/6_final.v
	scripts/scan_shift.py tourmalet_lsu $(TOP_FINAL)/6_final.v --tile $(TILE_FINAL)/6_final.v
	scripts/reset_four_state.py lsu_tile
	scripts/reset_four_state.py tourmalet_lsu
	scripts/reset_four_state.py lsu_tile --netlist $(TILE_FINAL)/6_final.v
	scripts/reset_four_state.py tourmalet_lsu --netlist $(TOP_FINAL)/6_final.v --tile $(TILE_FINAL)/6_final.v
	openroad -python -exit scripts/check_floorplan.py lsu_tile $(BUILD)/signoff/lsu_tile/layout/final.odb flow/lsu_tile/config.mk
	openroad -python -exit scripts/check_floorplan.py tourmalet_lsu $(BUILD)/signoff/tourmalet_lsu/layout/final.odb flow/tourmalet_lsu/config.mk
	sta -no_splash -exit scripts/flat_timing.tcl
	python3 scripts/slvt_share.py
	python3 scripts/ir_hierarchy.py
	python3 scripts/ir_maps.py $(BUILD)/signoff/lsu_tile --out $(BUILD)/ir_maps
	python3 scripts/ir_maps.py $(BUILD)/signoff/tourmalet_lsu --out $(BUILD)/ir_maps
	scripts/probe_checks.py

clean:
	rm -rf $(BUILD)/lsu_tile $(BUILD)/tourmalet_lsu $(BUILD)/ci
