#!/bin/bash
# Full sign-off: the flow to GDS, every check of signoff in both modes, then the
# project's own scripts on the routed database and netlist. Each step runs even
# when an earlier one failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
RECORD=${RECORD:-0}
source scripts/steps.sh

# the flow to the stream
step flow make gds THREADS="$THREADS"
step views make views THREADS="$THREADS"

# every check, both modes, SS and FF
record=()
[ "$RECORD" = 1 ] && record=(--record)
step signoff signoff run signoff/jiangxi_cal.toml -j "$THREADS" "${record[@]}" --out build/signoff/full

# the project's own checks on the routed block
step scan-shift make scan-shift
step fourstate make fourstate
step block-figures make block-figures
step netlist-latency make netlist-latency

steps_summary signoff
