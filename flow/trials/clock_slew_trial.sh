#!/bin/bash
# Clock-pin slew trial (run 17): A's ECO stage run again with the
# specification's register clock-pin slew targets by corner
# (flow/trials/clock_slew_by_corner.tcl, or the procedure file named as the
# third argument, e.g. flow/trials/clock_slew_clone.tcl), then the clock
# report against the specification's targets. It works in a scratch clone of this checkout with
# a copy of a build folder that holds A's final database, so that make redoes
# only the ECO stage, whose inputs change: the clone's flow/eco.tcl sources
# the trial's procedure after flow/eco_common.tcl.
# usage: flow/trials/clock_slew_trial.sh BUILD_FOLDER SCRATCH_FOLDER [PROCEDURE_FILE]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
scratch=$2
procedure=${3:-flow/trials/clock_slew_by_corner.tcl}
rm -rf "$scratch"
git clone -q "$root" "$scratch"
cp -a "$build" "$scratch/build"
rm -rf "$scratch/build/flow/results/asap7/che/revb" "$scratch/build/flow/results/asap7/che/revbinc"
sed -i "s|^source \$::env(CHE_FLOW)/eco_common.tcl\$|&\\nsource \$::env(CHE_ROOT)/$procedure|" "$scratch/flow/eco.tcl"
grep -qF "source \$::env(CHE_ROOT)/$procedure" "$scratch/flow/eco.tcl"
cd "$scratch"
make eco ECO_ROUNDS=1
make clock-report
