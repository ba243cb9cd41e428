# lsu_tile flow settings

LSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LSU_BUILD := $(LSU_ROOT)/build/lsu_tile

# Design
export PLATFORM = asap7
export DESIGN_NAME = lsu_tile
export DESIGN_NICKNAME = lsu_tile
export VERILOG_FILES ?= $(LSU_ROOT)/rtl/lsu_pkg.sv \
  $(LSU_ROOT)/rtl/common/lsu_clock_gate.sv \
  $(sort $(wildcard $(LSU_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(LSU_ROOT)/constraints/lsu_tile.sdc
export LSU_SDC = $(SDC_FILE)

# Libraries and corners
# The first threshold voltage gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LSU_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_DONT_USE = *_ASAP7_75t_SL

# Floorplan
# The outline, pins and placement regions come from the floorplan generator.
-include $(LSU_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(LSU_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LSU_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(LSU_ROOT)/flow/lsu_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Chains are stitched by location once the flops are placed.
export POST_GLOBAL_PLACE_TCL = $(LSU_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.64
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LSU_ROOT)/flow/report_place.tcl

# Clock tree and repair
# Port budgets follow the built tree, so the SDC is read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LSU_ROOT)/flow/post_cts.tcl
# The flow's parasitics read up to 40 ps better than extraction on the reset and
# match paths, and slews 10% lower, so repair works to margins.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
