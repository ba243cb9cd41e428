#!/bin/bash
# Analysis only, not part of the flow: runs one of the Tcl scripts here on copies of a
# top run's databases, through the flow's `run` target with the top's settings.
# usage: ANA_HOME=DIR ANA_SCRIPT=SCRIPT run_ana.sh MODE
# DIR/results/asap7/tourmalet_lsu/base holds copies of 5_1_grt.odb, 5_2_route_pre_eco.odb
# and 5_2_route_clock_input.spef; MODE is grt, grtcal or drt (see each script).
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
make --no-print-directory -C "$FLOW_HOME" NUM_CORES=2 DESIGN_CONFIG="$root/flow/tourmalet_lsu/config.mk" \
  WORK_HOME="$ANA_HOME" RUN_SCRIPT="${ANA_SCRIPT:-$here/clock_walk.tcl}" ANA_MODE="$1" run
