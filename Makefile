# Tourmalet-LSU build and checks

THREADS ?= 8
SIGNOFF ?= signoff
BUILD = build

.PHONY: all ci check bench mutants early floorplan-check model place views signoff clean

all: views

include flow/flow.mk
-include model/model.mk

# Continuous integration
ci: check place early floorplan-check

# Run the bench and mutants at both levels
check:
	$(SIGNOFF) run signoff/lsu_tile.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/lsu_tile
	$(SIGNOFF) run signoff/tourmalet_lsu.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/tourmalet_lsu

bench:
	$(SIGNOFF) run signoff/tourmalet_lsu.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/bench

# Place the tile and synthesise the top
place: tile-place top-synth

# Judge constraints and taps before routing
early: place
	$(SIGNOFF) run signoff/lsu_tile.toml --early $(BUILD)/lsu_tile/placed.odb -j $(THREADS) --out $(BUILD)/ci/lsu_tile.early
	$(SIGNOFF) run signoff/tourmalet_lsu.toml --early $(BUILD)/tourmalet_lsu/synth.v -j $(THREADS) --out $(BUILD)/ci/tourmalet_lsu.early

# Hold the placed tile to the floorplan and scan targets
floorplan-check: tile-place
	openroad -python -exit scripts/check_floorplan.py lsu_tile $(BUILD)/lsu_tile/placed.odb flow/lsu_tile/config.mk

views: tile-views

clean:
	rm -rf $(BUILD)/lsu_tile $(BUILD)/tourmalet_lsu $(BUILD)/ci
