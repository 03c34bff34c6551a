#!/bin/sh
# ---------------------------------------------------------------------------
# port_hold_budgets.sh : derive and check the lane input hold budgets
# ---------------------------------------------------------------------------

# PNR_RUN is the router's session command of tools/tools.mk. The layouts
# are the released 1.125 GHz tile and its handed-off top, unless the FLAT_*
# settings of checks.mk name others.
set -eu
: "${PNR_RUN:?PNR_RUN names the router session command (tools/tools.mk)}"
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${HOLD_WORK:=build/checks/hold_budgets}"
: "${HOLD_MARGIN_PS:=15}"
: "${HOLD_BUDGET_SDC:=constraints/dpd_lane/port_hold_lp.sdc}"
: "${HOLD_BUDGET_TOML:=$HOLD_WORK/dpd_lane_lp_ports.toml}"
: "${FLAT_DESIGN:=dpd_actuator}"
: "${FLAT_NETLIST:=build/dpd_actuator_eco/final.v}"
: "${FLAT_SPEF:=build/dpd_actuator_eco/final.spef}"
: "${FLAT_BLOCK_NETLIST:=build/dpd_lane/final.v}"
: "${FLAT_BLOCK_SPEF:=build/dpd_lane/final.spef}"
export FLOW_HOME HOLD_WORK HOLD_MARGIN_PS FLAT_DESIGN FLAT_NETLIST FLAT_SPEF FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF
unset FLOW_PORT_HOLD_BUDGETS 2>/dev/null || true
mkdir -p "$HOLD_WORK"

# Budget files go only to the steps that name them, so that a path given
# in the environment does not reach the shift steps.
budget_sdc=$HOLD_BUDGET_SDC
budget_toml=$HOLD_BUDGET_TOML
unset HOLD_BUDGET_SDC HOLD_BUDGET_TOML

# One session a step
step() {
    name=$1_$2
    mode=$2
    shift 2
    log="$HOLD_WORK/$name.log"
    echo "[hold budgets] $name"
    if ! env HOLD_STEP="${name%_*}" HOLD_MODE="$mode" "$@" $PNR_RUN scripts/port_hold_budgets.tcl > "$log" 2>&1; then
        grep -E '^(error|fail):' "$log" || tail -n 20 "$log"
        echo "[hold budgets] $name: CHECK FAIL"
        exit 1
    fi
    grep -E '^(FIGURE|fail:|note:)' "$log" || true
    tail -n 1 "$log" | grep -qx "CHECK PASS" || { echo "[hold budgets] $name: no verdict"; exit 1; }
}

# Shift first, then func, each alone and flat. The func session writes the
# budgets from the earlier arrival of the two modes.
step tile shift
step flat shift FLAT_SDC=constraints/dpd_actuator/shift.sdc
step tile func
step flat func FLAT_SDC=constraints/dpd_actuator/func.sdc \
    HOLD_BUDGET_SDC="$budget_sdc" HOLD_BUDGET_TOML="$budget_toml"

# The tile alone with the budgets must not read better than flat
step check func HOLD_BUDGET_SDC="$budget_sdc"
step check shift HOLD_BUDGET_SDC="$budget_sdc"
echo "[hold budgets] $budget_sdc and $budget_toml written, CHECK PASS"
