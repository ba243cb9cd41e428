# tourmalet_lsu flow settings

LSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LSU_BUILD := $(LSU_ROOT)/build/tourmalet_lsu
TILE_VIEWS := $(LSU_ROOT)/build/lsu_tile

# Design
export PLATFORM = asap7
export DESIGN_NAME = tourmalet_lsu
export DESIGN_NICKNAME = tourmalet_lsu
export VERILOG_FILES = $(LSU_ROOT)/rtl/lsu_pkg.sv \
  $(sort $(wildcard $(LSU_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(LSU_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(LSU_ROOT)/constraints/tourmalet_lsu.sdc
export LSU_SDC = $(SDC_FILE)

# Hardened tile and register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/lsu_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/lsu_tile_slow.lib

# Libraries and corners
# The register file has only a typical view, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(TILE_VIEWS)/lsu_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(TILE_VIEWS)/lsu_tile_fast.lib
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(TILE_VIEWS)/orfs/results/asap7/lsu_tile/base/6_final.gds

# Synthesis
# Synthesis settings stand in their own file, which alone of the settings files the
# synthesis stamp follows, so that a change to a later stage reruns that stage only.
include $(LSU_ROOT)/flow/tourmalet_lsu/synth.mk

# Floorplan
# Outline, tiles, macros and pins come from the floorplan generator.
-include $(LSU_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(LSU_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LSU_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(LSU_ROOT)/flow/tourmalet_lsu/pdn.tcl
export MACRO_PLACE_HALO = 1 1
# The register files' pins are all on their west edge: 5 um without rows there lets
# the router leave them (flow/floorplan.py widens the die by as much).
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Every port gets a buffer, the column ports' in the rows between the west edge and the
# tiles. Chains are stitched by location once the flops are placed.
export POST_GLOBAL_PLACE_TCL = $(LSU_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export PRE_RESIZE_TCL = $(LSU_ROOT)/flow/tourmalet_lsu/repair_design.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export POST_RESIZE_TCL = $(LSU_ROOT)/flow/scan_repeaters.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LSU_ROOT)/flow/tourmalet_lsu/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LSU_ROOT)/flow/report_place.tcl

# Clock tree, routing and final report
# Their settings stand in their own file, which the route stamp follows.
include $(LSU_ROOT)/flow/tourmalet_lsu/route.mk
