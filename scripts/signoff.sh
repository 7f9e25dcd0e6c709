#!/bin/bash
# Full sign-off: the flow to GDS, the hand-off views, every check of signoff in
# both modes, then the project's own scripts on the routed database and netlist.
# Each step runs even when an earlier one failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
RECORD=${RECORD:-0}
RUN_NAME=${RUN_NAME:-latest}
source scripts/steps.sh

# the flow to the stream, and the views
step flow make gds THREADS="$THREADS"
step views make views THREADS="$THREADS"
step check-views make check-views THREADS="$THREADS"

# every check, both modes, SS, TT and FF
record=()
[ "$RECORD" = 1 ] && record=(--record)
step signoff signoff run signoff/jiangxi_cal.toml -j "$THREADS" "${record[@]}" --out build/signoff/full

# reports on sign-off's parasitics for the run record
step flow-vs-signoff make flow-vs-signoff
step risk-paths make risk-paths
step clock-report make clock-report
step liberty-compare make liberty-compare THREADS="$THREADS" FIGURES_RUN="$RUN_NAME"

# the project's own checks on the routed block
step scan-shift make scan-shift
step fourstate make fourstate
step block-figures make block-figures
step netlist-latency make netlist-latency
step integration-figures make integration-figures FIGURES_RUN="$RUN_NAME"
step image make image CHECK_DB=build/flow/07_final.odb

# run time and peak memory of every stage and step so far
# The step's own time file is still empty while it runs, so it is left out.
step stage-times bash -c "python3 scripts/stage_times.py build/flow/logs build/step_times --exclude stage-times > build/stage_times.rst"

steps_summary signoff
