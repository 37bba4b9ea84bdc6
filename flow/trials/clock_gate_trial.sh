#!/bin/bash
# Clock tree trial on the flow's placement (run 10): build the tree in a
# scratch flow variant with flow/trials/clock_gate_clones.tcl as its pre-CTS
# hook, then probe the arrivals (flow/trials/clock_probe.tcl).
# usage: flow/trials/clock_gate_trial.sh VARIANT ICG CLONE_MIN PER_CLONE
# e.g.   flow/trials/clock_gate_trial.sh cts14 ICGx4_ASAP7_75t_SL 2000 800
set -e
v=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7/che
mkdir -p "$results/$v" "$root/build/trials"
cp "$results/base/3_place.odb" "$results/base/3_place.sdc" "$results/$v/"
export TRIAL_ICG=$2 TRIAL_CLONE_MIN=$3 TRIAL_PER_CLONE=$4
orfs() {
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$root/build/flow" TAPS=48 "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    FLOW_VARIANT="$v" NUM_CORES=1 "$@"
}
orfs PRE_CTS_TCL="$root/flow/trials/clock_gate_clones.tcl" do-4_1_cts > "$root/build/trials/$v.cts.log" 2>&1
orfs run RUN_SCRIPT="$root/flow/trials/clock_probe.tcl" RUN_LOG_NAME_STEM=ctsprobe > "$root/build/trials/$v.probe.log" 2>&1
grep "FLW-9211" "$root/build/trials/$v.cts.log"
cat "$results/$v/ctsprobe.txt"
