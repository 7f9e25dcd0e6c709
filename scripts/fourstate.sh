#!/bin/bash
# Four-state simulation of the RTL in Icarus
# Usage: scripts/fourstate.sh [--design DESIGN.json] [--bench BENCH.v] [FILE.v ...]
# Paths are taken from the project's root. A FILE stands in for the design file of
# the same name, for example a copy with a reset taken out, to see the check fail.
set -u
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"

fail() {
    echo "fourstate: $*"
    echo "FOURSTATE FAIL"
    exit 1
}

# options
design=design.json
bench=tb/fourstate_tb.v
while [ "$#" -gt 0 ]; do
    case "$1" in
        --design) [ "$#" -ge 2 ] || fail "--design needs a file"; design=$2; shift 2 ;;
        --bench) [ "$#" -ge 2 ] || fail "--bench needs a file"; bench=$2; shift 2 ;;
        --) shift; break ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
[ -f "$design" ] || fail "no design file $design"
[ -f "$bench" ] || fail "no four-state bench $bench"
echo "fourstate: RTL of $design, bench $bench"

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The RTL instantiates the kit's clock-gating cell, whose model is in the SEQ file.
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || fail "no cell model $cell_model"

# design files, with any replacements
design_files=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1])).get("files")
if not files or not all(isinstance(name, str) for name in files):
    sys.exit("no list of files")
print(" ".join(files))' "$design") || fail "$design names no RTL files"
sources=()
for file in $design_files; do
    for replacement in "$@"; do
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    [ -f "$file" ] || fail "missing source $file"
    sources+=("$file")
done
for replacement in "$@"; do
    [ -f "$replacement" ] || fail "missing replacement $replacement"
    printf '%s\n' "${sources[@]}" | grep -qx "$replacement" || fail "$replacement replaces no design file"
done
[ "$#" -gt 0 ] && echo "fourstate: replaced $*"
sram_models=(rtl/sram/*.v)
[ -f "${sram_models[0]}" ] || fail "no SRAM models in rtl/sram"

# build
if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
        "${sources[@]}" "${sram_models[@]}" "$cell_model" "$bench" > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    fail "iverilog failed, see $out/compile.log"
fi

# run
timeout 300 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep '^FOURSTATE' "$out/run.log"
[ "$status" -eq 124 ] && fail "vvp timed out after 300 s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep -E '^FOURSTATE (PASS|FAIL)$' "$out/run.log")
case "$verdict" in
    "FOURSTATE PASS") exit 0 ;;
    "FOURSTATE FAIL") exit 1 ;;
    *) fail "no single verdict in $out/run.log" ;;
esac
