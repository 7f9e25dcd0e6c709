#!/bin/bash
# Full sign-off of release 1.5: the 1.0 flow to GDS, the hold, leakage,
# delay-clamp, window and bridge ECOs on top of it, every check of signoff on all
# six databases, then the views and the project's own scripts on the bridge
# ECO's database. Each step runs even when an earlier one failed, and the last
# line counts them.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
RECORD=${RECORD:-0}
# the label of the generated documents: the run's name, or else the commit
RUN_NAME=${RUN_NAME:-}
LABEL=${RUN_NAME:-at commit $(git describe --always --dirty)}
source scripts/steps.sh

ECO=build/flow/12_bridge_eco
ECO_SIGNOFF=build/signoff/bridge_eco
ECO_VIEWS=(VIEW_DB=$ECO.odb VIEW_GDS=build/flow/jiangxi_cal_bridge_eco.gds)
ECO_REPORTS=(RISK_DB=$ECO.odb RISK_SPEF_DIR=$ECO_SIGNOFF/parasitics)
# the patched design, its four-state bench and the ECO's own chain report
ECO_CHECKS=(DESIGN_FILE=eco/bridge_design.json FOURSTATE_BENCH=build/bridge/tb/fourstate_tb.v
    FOURSTATE_NETLIST=$ECO.v SCAN_REPORT=build/flow/12_bridge_eco_chains.txt)

record=()
[ "$RECORD" = 1 ] && record=(--record)

# Sign-off of the earlier releases runs in the background on half the threads
# while the next ECO runs, at most two at a time, since each takes up to 8 GB.
# Its step is counted once it has ended, and its own time is in
# signoff-NAME-background.time.
half=$(( THREADS > 1 ? THREADS / 2 : 1 ))
mkdir -p build/step_times
background_signoff() {
    local name=$1 config=$2
    ( /usr/bin/time -f '%e %M' -o "build/step_times/signoff-$name-background.time" \
        signoff run "$config" -j "$half" "${record[@]}" --out "build/signoff/$name" \
        > "build/signoff_$name.log" 2>&1; echo $? > "build/signoff_$name.rc" ) &
}
background_result() {
    local name=$1
    cat "build/signoff_$name.log"
    exit "$(cat "build/signoff_$name.rc")"
}
export -f background_result

# release 1.0: the flow to the stream
step flow make gds THREADS="$THREADS"
background_signoff full signoff/jiangxi_cal.toml
full_pid=$!

# release 1.1: the hold ECO and its stream
step hold-eco make hold-eco-gds THREADS="$THREADS"
background_signoff hold_eco signoff/jiangxi_cal_hold_eco.toml
hold_eco_pid=$!

# release 1.2: the leakage ECO and its stream
step leakage-eco make leakage-eco-gds THREADS="$THREADS"
wait "$full_pid"
step signoff bash -c 'background_result full'
background_signoff leakage_eco signoff/jiangxi_cal_leakage_eco.toml
leakage_eco_pid=$!

# release 1.3: the patched copy, its synthesis, the clamp ECO and its stream
step clamp-copy make clamp-copy
step clamp-synth make clamp-synth
step clamp-eco make clamp-eco-gds THREADS="$THREADS"
wait "$hold_eco_pid"
step signoff-hold-eco bash -c 'background_result hold_eco'
background_signoff clamp_eco signoff/jiangxi_cal_clamp_eco.toml
clamp_eco_pid=$!

# release 1.4: the second patched copy, its synthesis, the window ECO and its stream
step window-copy make window-copy
step window-synth make window-synth
step window-eco make window-eco-gds THREADS="$THREADS"
wait "$leakage_eco_pid"
step signoff-leakage-eco bash -c 'background_result leakage_eco'
background_signoff window_eco signoff/jiangxi_cal_window_eco.toml
window_eco_pid=$!

# release 1.5: the third patched copy, its synthesis, the bridge ECO and its stream
step bridge-copy make bridge-copy
step bridge-synth make bridge-synth
step bridge-eco make bridge-eco-gds THREADS="$THREADS"

# every check of the bridge ECO's database, both modes, SS, TT and FF
step signoff-bridge-eco signoff run signoff/jiangxi_cal_bridge_eco.toml -j "$THREADS" "${record[@]}" --out "$ECO_SIGNOFF"

# The proofs take about 20 minutes on 4 threads, so they run beside the
# reports below and are counted at the end.
( /usr/bin/time -f '%e %M' -o build/step_times/mutant-proofs-background.time \
    make mutant-proofs > build/mutant_proofs.log 2>&1; echo $? > build/mutant_proofs.rc ) &
proofs_pid=$!
wait "$clamp_eco_pid"
step signoff-clamp-eco bash -c 'background_result clamp_eco'
wait "$window_eco_pid"
step signoff-window-eco bash -c 'background_result window_eco'

# hand-off views from the bridge ECO's database
step views make views THREADS="$THREADS" "${ECO_VIEWS[@]}"
step check-views make check-views THREADS="$THREADS" "${ECO_VIEWS[@]}"

# reports on sign-off's parasitics for the run record
step flow-vs-signoff make flow-vs-signoff
step flow-vs-signoff-hold-eco make flow-vs-signoff-hold-eco
step endpoints-vs-signoff-hold-eco make endpoints-vs-signoff-hold-eco
step hold-groups-hold-eco make hold-groups-hold-eco
step flow-vs-signoff-leakage-eco make flow-vs-signoff-leakage-eco
step endpoints-vs-signoff-leakage-eco make endpoints-vs-signoff-leakage-eco
step hold-groups-leakage-eco make hold-groups-leakage-eco
step leakage-report make -j3 leakage-report LEAKAGE_RUN="$LABEL"
step flow-vs-signoff-clamp-eco make flow-vs-signoff-clamp-eco
step endpoints-vs-signoff-clamp-eco make endpoints-vs-signoff-clamp-eco
step hold-groups-clamp-eco make hold-groups-clamp-eco
step flow-vs-signoff-window-eco make flow-vs-signoff-window-eco
step endpoints-vs-signoff-window-eco make endpoints-vs-signoff-window-eco
step hold-groups-window-eco make hold-groups-window-eco
step flow-vs-signoff-bridge-eco make flow-vs-signoff-bridge-eco
step endpoints-vs-signoff-bridge-eco make endpoints-vs-signoff-bridge-eco
step hold-groups-bridge-eco make hold-groups-bridge-eco
step risk-paths make risk-paths "${ECO_REPORTS[@]}"
# the leaves that gained a register in 1.3, on 1.2 and on 1.5
LEAVES=CLOCK_LEAVES=build/flow/reports/clamp_eco/leaves.txt
step clock-report-leakage-eco make clock-report RISK_DB=build/flow/09_leakage_eco.odb \
    RISK_SPEF_DIR=build/signoff/leakage_eco/parasitics RISK_DIR=build/risk_paths_leakage_eco "$LEAVES"
step clock-report make clock-report "${ECO_REPORTS[@]}" "$LEAVES"
step liberty-compare make liberty-compare THREADS="$THREADS" "${ECO_VIEWS[@]}" SIGNOFF_OUT="$ECO_SIGNOFF" FIGURES_RUN="$LABEL"

# the project's own checks on the bridge ECO's block
step scan-shift make scan-shift SCAN_NETLIST=$ECO.v "${ECO_CHECKS[@]}"
step fourstate make fourstate "${ECO_CHECKS[@]}"
# The routed netlist of 1.4 must fail the same check on unknown control outputs,
# from the bridge defect that 1.5 removes.
step fourstate-window-fails bash -c 'FOURSTATE_OUT=build/fourstate_window make fourstate \
    FOURSTATE_NETLIST=build/flow/11_window_eco.v FOURSTATE_BENCH=build/window/tb/fourstate_tb.v > build/fourstate_window.log 2>&1
    cat build/fourstate_window.log
    grep -q "^FOURSTATE unknown at" build/fourstate_window.log && [ "$(grep -c "^FOURSTATE FAIL$" build/fourstate_window.log)" = 1 ]'
step block-figures make block-figures BLOCK_DB=$ECO.odb
step netlist-latency make netlist-latency LATENCY_NETLIST=$ECO.v "${ECO_CHECKS[@]}"
step integration-figures make integration-figures "${ECO_VIEWS[@]}" "${ECO_CHECKS[@]}" SIGNOFF_OUT="$ECO_SIGNOFF" FIGURES_RUN="$LABEL"
step image make image CHECK_DB=$ECO.odb
step clamp-zoom make clamp-zoom
step window-zoom make window-zoom
step bridge-zoom make bridge-zoom

# the FIT window read against a stream fault's clear, on the 1.5 copy, and the
# proofs of the window replies and of the mutation survivors
step window-hang make window-hang WINDOW_RTL=build/bridge/rtl
wait "$proofs_pid"
step mutant-proofs bash -c 'cat build/mutant_proofs.log; exit "$(cat build/mutant_proofs.rc)"'

# stages up to 1.3 against the committed manifest, before it is renewed
step stage-manifest-check make stage-manifest-check

# content of every stage, for the next build to be compared against
[ "$RECORD" = 1 ] && step stage-manifest make stage-manifest

# run time and peak memory of every stage and step so far
# The step's own time file is still empty while it runs, so it is left out.
step stage-times bash -c "python3 scripts/stage_times.py build/flow/logs build/step_times --exclude stage-times > build/stage_times.rst"

steps_summary signoff
