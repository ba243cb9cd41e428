# Tourmalet-LSU flow stages

LSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
# Detailed routing runs alone on the machine at both levels (the tile's sign-off, beside
# the top's build, ends before the top reaches it), so it takes 14 of the 15 cores. The
# runs are recorded at this count, and another count may route differently, so it is
# pinned here like THREADS.
ROUTE_THREADS ?= 14
OPENROAD ?= openroad

# The platform overwrites DONT_USE_CELLS, so the full list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ROUTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS='$(DONT_USE)'
RESULTS = orfs/results/asap7/$(1)/base

TILE = $(LSU_ROOT)/build/lsu_tile
TOP = $(LSU_ROOT)/build/tourmalet_lsu
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_tile/config.mk WORK_HOME=$(TILE)/orfs
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(LSU_ROOT)/flow/tourmalet_lsu/config.mk WORK_HOME=$(TOP)/orfs
TILE_ROUTE_ORFS = $(ROUTE_ORFS) DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_tile/config.mk WORK_HOME=$(TILE)/orfs
TOP_ROUTE_ORFS = $(ROUTE_ORFS) DESIGN_CONFIG=$(LSU_ROOT)/flow/tourmalet_lsu/config.mk WORK_HOME=$(TOP)/orfs

COMMON_RTL = $(LSU_ROOT)/rtl/lsu_pkg.sv $(wildcard $(LSU_ROOT)/rtl/common/*.sv)
TILE_RTL = $(COMMON_RTL) $(wildcard $(LSU_ROOT)/rtl/tile/*.sv)
TOP_RTL = $(COMMON_RTL) $(wildcard $(LSU_ROOT)/rtl/top/*.sv)
SYNTH_INPUTS = $(LSU_ROOT)/flow/synth.tcl
FLOORPLAN_INPUTS = $(LSU_ROOT)/flow/floorplan.py $(LSU_ROOT)/flow/scan_swap.tcl

# Content stamps
# Each stage depends on a stamp of its inputs, which is rewritten only when their
# content changes. A fresh checkout then reruns no stage whose inputs it left unchanged.
# The top's placement times the tiles by their Liberty views, so its stamp follows them
# as well as the tile's abstract.
STAMP = python3 $(LSU_ROOT)/flow/stamp.py
.PHONY: stamps
stamps:
$(TILE)/synth.stamp: stamps
	@$(STAMP) $@ $(TILE_RTL) $(SYNTH_INPUTS) $(LSU_ROOT)/flow/lsu_tile/config.mk
$(TILE)/floorplan.stamp: stamps
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) $(LSU_ROOT)/flow/lsu_tile/pdn.tcl $(LSU_ROOT)/flow/lsu_tile/pdn_hotspots.tcl $(LSU_ROOT)/constraints/lsu_tile.sdc
$(TILE)/place.stamp: stamps
	@$(STAMP) $@ $(LSU_ROOT)/flow/report_place.tcl $(LSU_ROOT)/flow/scan_stitch.tcl
$(TILE)/route.stamp: stamps
	@$(STAMP) $@ $(LSU_ROOT)/flow/post_cts.tcl $(LSU_ROOT)/flow/vt_eco.tcl
$(TILE)/final.stamp: stamps
	@$(STAMP) $@ $(LSU_ROOT)/flow/gate_eco.tcl $(LSU_ROOT)/flow/slew_eco.tcl
$(TILE)/views.stamp: stamps
	@$(STAMP) $@ $(LSU_ROOT)/flow/write_views.tcl
$(TOP)/synth.stamp: stamps
	@$(STAMP) $@ $(TOP_RTL) $(SYNTH_INPUTS) $(LSU_ROOT)/flow/tourmalet_lsu/synth.mk
$(TOP)/floorplan.stamp: stamps $(TILE)/lsu_tile.lef
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) $(LSU_ROOT)/flow/tourmalet_lsu/pdn.tcl $(LSU_ROOT)/flow/tourmalet_lsu/pdn_hotspots.tcl $(LSU_ROOT)/flow/tourmalet_lsu/config.mk \
	  $(LSU_ROOT)/constraints/tourmalet_lsu.sdc $(TILE)/lsu_tile.lef
$(TOP)/place.stamp: stamps $(TILE)/lsu_tile.lef
	@$(STAMP) $@ $(LSU_ROOT)/flow/report_place.tcl $(LSU_ROOT)/flow/scan_stitch.tcl $(LSU_ROOT)/flow/scan_repeaters.tcl $(LSU_ROOT)/flow/tourmalet_lsu/place_repair.tcl $(LSU_ROOT)/flow/tourmalet_lsu/repair_design.tcl $(LSU_ROOT)/flow/tourmalet_lsu/config.mk \
	  $(TILE)/lsu_tile_slow.lib $(TILE)/lsu_tile_fast.lib
$(TOP)/final.stamp: stamps
	@$(STAMP) $@ $(LSU_ROOT)/flow/tourmalet_lsu/setup_eco.tcl $(TILE)/$(call RESULTS,lsu_tile)/6_final.gds
$(TOP)/route.stamp: stamps $(TILE)/lsu_tile.lef
	@$(STAMP) $@ $(LSU_ROOT)/flow/top_clock.tcl $(LSU_ROOT)/flow/top_clock_post.tcl $(LSU_ROOT)/flow/tourmalet_lsu/tree_buffers.tcl $(LSU_ROOT)/flow/post_cts.tcl \
	  $(LSU_ROOT)/flow/tourmalet_lsu/route.mk $(LSU_ROOT)/flow/tourmalet_lsu/repair_design.tcl $(LSU_ROOT)/flow/tourmalet_lsu/grt_repair.tcl $(LSU_ROOT)/flow/tourmalet_lsu/grt_clock.tcl $(LSU_ROOT)/flow/tourmalet_lsu/route_eco.tcl $(LSU_ROOT)/flow/tourmalet_lsu/clock_eco.tcl $(LSU_ROOT)/flow/tourmalet_lsu/clock_slew.tcl $(LSU_ROOT)/flow/vt_eco.tcl \
	  $(LSU_ROOT)/flow/tourmalet_lsu/final_report.tcl $(TILE)/lsu_tile_slow.lib $(TILE)/lsu_tile_fast.lib $(TILE)/lsu_tile_slow.latency

.PHONY: tile-synth tile-floorplan tile-place tile-route tile-views top-synth top-floorplan top-place top-route top-views

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/placed.odb
tile-route: $(TILE)/final.odb
tile-views: $(TILE)/lsu_tile.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/placed.odb
top-route: $(TOP)/final.odb
top-views: $(TOP)/tourmalet_lsu.lef

# Tile synthesis
$(TILE)/synth.v: $(TILE)/synth.stamp
	mkdir -p $(TILE)
	$(TILE_ORFS) clean_synth synth
	cp $(TILE)/$(call RESULTS,lsu_tile)/1_synth.odb $(TILE)/synth.odb
	cp $(TILE)/$(call RESULTS,lsu_tile)/1_2_yosys.v $@

# Tile floorplan, power grid and scan swap
# The stages after the floorplan read the project's SDC, not the one the floorplan
# writes: a cell whose master the scan swap changes drops out of the register lists
# that the SDC built, and the written SDC would keep the short lists.
# The constraints enter here, so a change to them reruns neither synthesis nor ABC.
$(TILE)/floorplan.odb: $(TILE)/synth.v $(TILE)/floorplan.stamp
	cp $(LSU_ROOT)/constraints/lsu_tile.sdc $(TILE)/$(call RESULTS,lsu_tile)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth
	cp $(TILE)/$(call RESULTS,lsu_tile)/1_synth.odb $(TILE)/synth.odb
	$(OPENROAD) -python -exit $(LSU_ROOT)/flow/floorplan.py lsu_tile $(TILE)/synth.odb $(TILE)
	$(TILE_ORFS) do-floorplan
	cp $(LSU_ROOT)/constraints/lsu_tile.sdc $(TILE)/$(call RESULTS,lsu_tile)/2_floorplan.sdc
	cp $(TILE)/$(call RESULTS,lsu_tile)/2_floorplan.odb $@

# Tile placement, buffering and setup repair
# The repaired database replaces the flow's placed one, so the clock tree starts from it.
$(TILE)/placed.odb: $(TILE)/floorplan.odb $(TILE)/place.stamp
	$(TILE_ORFS) do-place
	$(TILE_ORFS) do-3_6_place_repair_timing
	cp $(TILE)/$(call RESULTS,lsu_tile)/3_6_place_repair_timing.odb $(TILE)/$(call RESULTS,lsu_tile)/3_place.odb
	cp $(TILE)/$(call RESULTS,lsu_tile)/3_6_place_repair_timing.odb $@

# Tile clock tree, routing, final report and GDS
# The last setup misses are closed by a threshold-voltage ECO on the routed tile.
$(TILE)/routed.odb: $(TILE)/placed.odb $(TILE)/route.stamp
	$(TILE_ORFS) do-cts
	$(TILE_ROUTE_ORFS) do-route
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) RUN_SCRIPT=$(LSU_ROOT)/flow/vt_eco.tcl run
	$(TILE_ORFS) do-gds
	cp $(TILE)/$(call RESULTS,lsu_tile)/6_final.odb $@

# Tile clock-gate and slew ECOs on the routed database
# A stage of its own, with its own stamp: it starts from the routed database each time,
# swaps the clock gates short of enable setup to faster twins and the drivers of the
# nets whose slew nears sign-off's limit to their SLVT twins, and writes the GDS again.
# The routing and parasitics stay as they are.
$(TILE)/final.odb: $(TILE)/routed.odb $(TILE)/final.stamp
	cp $(TILE)/routed.odb $(TILE)/$(call RESULTS,lsu_tile)/6_final.odb
	$(TILE_ORFS) RUN_SCRIPT=$(LSU_ROOT)/flow/gate_eco.tcl run
	$(TILE_ORFS) RUN_SCRIPT=$(LSU_ROOT)/flow/slew_eco.tcl run
	$(TILE_ORFS) do-gds
	cp $(TILE)/$(call RESULTS,lsu_tile)/6_final.odb $@

# Tile views for the top
# Each corner's view is written in a session of its own, from an SDC without port
# drivers. Views from the placed tile (TILE_STAGE=3_place) let the top's floorplan start
# early; the top's clock tree and sign-off take the routed tile's.
TILE_STAGE ?= 6_final
TILE_VIEW_SOURCE = $(if $(filter 6_final,$(TILE_STAGE)),$(TILE)/final.odb,$(TILE)/placed.odb)
$(TILE)/lsu_tile.lef: $(TILE_VIEW_SOURCE) $(TILE)/views.stamp
	$(TILE_ORFS) CORNERS=slow VIEW_SOURCE=$(TILE_STAGE) RUN_SCRIPT=$(LSU_ROOT)/flow/write_views.tcl run
	$(TILE_ORFS) CORNERS=fast VIEW_SOURCE=$(TILE_STAGE) RUN_SCRIPT=$(LSU_ROOT)/flow/write_views.tcl run
	$(TILE_ORFS) CORNERS=typical VIEW_SOURCE=$(TILE_STAGE) RUN_SCRIPT=$(LSU_ROOT)/flow/write_views.tcl run

# Top synthesis
# The tile's views are only needed to exist here: synthesis reads the tile's pins, and the
# floorplan reads its outline.
$(TOP)/synth.v: $(TOP)/synth.stamp | $(TILE)/lsu_tile.lef
	mkdir -p $(TOP)
	$(TOP_ORFS) clean_synth synth
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/1_synth.odb $(TOP)/synth.odb
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/1_2_yosys.v $@

# Top floorplan, macros, power grid and scan swap
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP)/floorplan.stamp
	cp $(LSU_ROOT)/constraints/tourmalet_lsu.sdc $(TOP)/$(call RESULTS,tourmalet_lsu)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/1_synth.odb $(TOP)/synth.odb
	$(OPENROAD) -python -exit $(LSU_ROOT)/flow/floorplan.py tourmalet_lsu $(TOP)/synth.odb $(TOP)
	$(TOP_ORFS) do-floorplan
	cp $(LSU_ROOT)/constraints/tourmalet_lsu.sdc $(TOP)/$(call RESULTS,tourmalet_lsu)/2_floorplan.sdc
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/2_floorplan.odb $@

# Top placement, buffering and setup repair
$(TOP)/placed.odb: $(TOP)/floorplan.odb $(TOP)/place.stamp
	$(TOP_ORFS) do-place
	$(TOP_ORFS) do-3_6_place_repair_timing
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/3_6_place_repair_timing.odb $(TOP)/$(call RESULTS,tourmalet_lsu)/3_place.odb
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/3_6_place_repair_timing.odb $@

# Top clock trunk and tree, routing, final report, threshold-voltage ECO and GDS
# The tree balances the top's registers against the routed tile's views, which the
# route stamp follows.
$(TOP)/routed.odb: $(TOP)/placed.odb $(TOP)/route.stamp
	$(TOP_ORFS) do-cts
	$(TOP_ROUTE_ORFS) do-route
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) RUN_SCRIPT=$(LSU_ROOT)/flow/vt_eco.tcl run
	$(TOP_ORFS) do-gds
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/6_final.odb $@

# Top setup ECO on the routed database
# A stage of its own, with its own stamp, so that a change to it reruns only this step
# and the GDS. It starts from the routed database each time, swaps the cells of the setup
# paths within its margin to SLVT and writes the GDS again; the parasitics stay valid.
$(TOP)/final.odb: $(TOP)/routed.odb $(TOP)/final.stamp
	cp $(TOP)/routed.odb $(TOP)/$(call RESULTS,tourmalet_lsu)/6_final.odb
	$(TOP_ORFS) RUN_SCRIPT=$(LSU_ROOT)/flow/tourmalet_lsu/setup_eco.tcl run
	$(TOP_ORFS) do-gds
	cp $(TOP)/$(call RESULTS,tourmalet_lsu)/6_final.odb $@

# Top views for chip integration
# The top's settings name no typical libraries (its flow runs at slow and fast), and
# a change there would rerun the top from its floorplan: the typical view names them
# here. The platform's list is expanded by the flow's make.
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE)/lsu_tile_typical.lib
$(TOP)/tourmalet_lsu.lef: $(TOP)/final.odb $(TILE)/views.stamp
	$(TOP_ORFS) CORNERS=slow VIEW_SOURCE=6_final RUN_SCRIPT=$(LSU_ROOT)/flow/write_views.tcl run
	$(TOP_ORFS) CORNERS=fast VIEW_SOURCE=6_final RUN_SCRIPT=$(LSU_ROOT)/flow/write_views.tcl run
	$(TOP_ORFS) CORNERS=typical TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' VIEW_SOURCE=6_final RUN_SCRIPT=$(LSU_ROOT)/flow/write_views.tcl run
