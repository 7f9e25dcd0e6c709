#!/bin/bash
# The checks that run on every landing. Each step runs even when an earlier one
# failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
source scripts/steps.sh

# the model against the worked examples of the specification
step model python3 -m unittest model/test_cal_model.py

# the committed cases are what the generator writes
regenerated=build/ci/cases
step cases bash -c "rm -rf $regenerated && python3 tests/gen_cases.py --out $regenerated >/dev/null && diff -r -q -x README.rst tests/cases $regenerated"

# the ECO configurations of releases 1.1 to 1.5 read
step validate-hold-eco signoff validate signoff/jiangxi_cal_hold_eco.toml
step validate-leakage-eco signoff validate signoff/jiangxi_cal_leakage_eco.toml
step validate-clamp-eco signoff validate signoff/jiangxi_cal_clamp_eco.toml
step validate-window-eco signoff validate signoff/jiangxi_cal_window_eco.toml
step validate-bridge-eco signoff validate signoff/jiangxi_cal_bridge_eco.toml

# sources, bench, coverage and mutants
step function signoff run signoff/jiangxi_cal.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-function

# release 1.3: the patch applies, the patched model passes its tests and
# regenerates the cases, and the patched bench passes on the patched RTL
step clamp-copy make clamp-copy
step clamp-bench signoff run signoff/jiangxi_cal_clamp_eco.toml --only design,bench -j "$THREADS" --out build/signoff/ci-clamp-bench

# release 1.4: both patches apply in order, and the second copy's bench passes
# on its RTL
step window-copy make window-copy
step window-bench signoff run signoff/jiangxi_cal_window_eco.toml --only design,bench -j "$THREADS" --out build/signoff/ci-window-bench

# release 1.5: all three patches apply in order, and the third copy's bench
# passes on its RTL
step bridge-copy make bridge-copy
step bridge-bench signoff run signoff/jiangxi_cal_bridge_eco.toml --only design,bench -j "$THREADS" --out build/signoff/ci-bridge-bench

# the flow through global placement, then its placed database
step place make place THREADS="$THREADS"
step floorplan env CHECK_DB=build/flow/04_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
step early signoff run signoff/jiangxi_cal.toml --early build/flow/04_place.odb --out build/signoff/ci-early

steps_summary ci
