#!/bin/bash
# Four-state simulation of a gate-level netlist of jiangxi_cal in Icarus
# Usage: scripts/fourstate.sh --netlist NETLIST.v [--bench BENCH.v]
# Paths are taken from the project's root. Results go to FOURSTATE_OUT
# (default build/fourstate).
#
# We run the netlist and not the RTL. Icarus takes the else branch of an if
# whose condition is unknown, so an RTL register with an unknown enable keeps
# its reset value. In the netlist that enable is a multiplexer select, and the
# unknown reaches the flop as it would in the hardware.
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "fourstate: $*"
    echo "FOURSTATE FAIL"
    exit 1
}

# options
netlist=
bench=tb/fourstate_tb.v
while [ "$#" -gt 0 ]; do
    case "$1" in
        --netlist) [ "$#" -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
        --bench) [ "$#" -ge 2 ] || fail "--bench needs a file"; bench=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
[ -n "$netlist" ] || fail "no netlist given (--netlist NETLIST.v)"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$bench" ] || fail "no four-state bench $bench"

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit_models" ] || fail "no cell models in $kit_models"
sram_models=(rtl/sram/*.v)
[ -f "${sram_models[0]}" ] || fail "no SRAM models in rtl/sram"

out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/models" "$out/fourstate.vvp" "$out/models.txt" "$out/compile.log" "$out/run.log"
echo "fourstate: netlist $netlist, bench $bench"

# Cell models
# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions, so their models are the RVT files with the
# module names renamed, written into the output folder.
python3 - "$netlist" "$kit_models" "$out" "${sram_models[@]}" 2>&1 <<'EOF' || fail "cannot model every cell of $netlist"
import os
import re
import sys

netlist, kit, out = sys.argv[1:4]
sram_files = sys.argv[4:]


def stop(message):
    print(f"fourstate: {message}")
    sys.exit(1)


with open(netlist) as handle:
    text = handle.read()
defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
if "jiangxi_cal" not in defined:
    stop(f"{netlist} holds no module jiangxi_cal")
behavioural = re.findall(r"^\s*(always|initial|reg)\b", text, re.M)
if behavioural:
    stop(f"{netlist} is not a gate-level netlist ({len(behavioural)} always, initial or reg lines)")

keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
masters = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M)) - keywords - defined

# kit files and the RVT cells each defines
kit_files = sorted(name for name in os.listdir(kit) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
kit_files.append("empty.v")
owner = {}
for name in kit_files:
    with open(os.path.join(kit, name)) as handle:
        for cell in re.findall(r"^module\s+(\w+)", handle.read(), re.M):
            owner.setdefault(cell, name)

sram = {}
for path in sram_files:
    with open(path) as handle:
        for module in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
            sram[module] = path

needed = {}
missing = []
for master in sorted(masters):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    if match and f"{match.group(1)}_ASAP7_75t_R" in owner:
        needed.setdefault(match.group(2), set()).add(owner[f"{match.group(1)}_ASAP7_75t_R"])
    elif master not in sram:
        missing.append(master)
if missing:
    stop("no model for " + " ".join(missing))

# the kit's RVT files as they are, renamed copies for the other flavours
os.makedirs(os.path.join(out, "models"), exist_ok=True)
files = []
for flavour in sorted(needed):
    for name in sorted(needed[flavour]):
        source = os.path.join(kit, name)
        if flavour == "R":
            files.append(source)
            continue
        with open(source) as handle:
            model = handle.read()
        renamed = re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", model)
        target = os.path.join(out, "models", f"{flavour}_{name}")
        with open(target, "w") as handle:
            handle.write(f"// {source} with the cells renamed to the {flavour} flavour\n")
            handle.write(renamed)
        files.append(target)
with open(os.path.join(out, "models.txt"), "w") as handle:
    handle.write("\n".join(files + sram_files) + "\n")
cells = sum(1 for master in masters if master not in sram)
print(f"fourstate: {cells} cell masters in the {', '.join(sorted(needed))} flavours, {len(masters) - cells} SRAM masters")
EOF
mapfile -t models < "$out/models.txt"

# build
start=$(date +%s)
if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
        "${models[@]}" "$netlist" "$bench" > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    fail "iverilog failed, see $out/compile.log"
fi
built=$(date +%s)
echo "fourstate: built in $((built - start)) s"

# run
# The bench's watchdog ends a run at 5 us. On the routed netlist that takes
# about 90 to 120 s and up to 1.1 GB, so the limit leaves a wide margin.
limit=600
timeout "$limit" vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
echo "fourstate: ran in $(($(date +%s) - built)) s"
grep '^FOURSTATE' "$out/run.log"
[ "$status" -eq 124 ] && fail "vvp timed out after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep -E '^FOURSTATE (PASS|FAIL)$' "$out/run.log")
case "$verdict" in
    "FOURSTATE PASS") exit 0 ;;
    "FOURSTATE FAIL") exit 1 ;;
    *) fail "no single verdict in $out/run.log" ;;
esac
