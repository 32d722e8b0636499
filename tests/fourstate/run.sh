#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
build=build/fourstate
log=$build/fourstate.log

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# Older Icarus releases leave the delayed signals of the cells' timing checks
# undriven, so every kit flop reads X.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '${version:-none}'"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$rtl_dir/hornachos_map.v" ] || fail "no $rtl_dir/hornachos_map.v"

# KIT MODELS
# The kit has Verilog models for the R flavour alone, so runtime copies are
# renamed to the L cells that the RTL instantiates.
platform=$FLOW_HOME/platforms/asap7/verilog
rm -rf "$build/models"
mkdir -p "$build/models"
models=("$platform"/stdcell/asap7sc7p5t_*.v)
[ -f "${models[0]}" ] || fail "no cell models in $platform/stdcell"
for model in "${models[@]}"; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$build/models/$(basename "$model")"
done

# Icarus cannot parse the SRAM model's edge-sensitive path, which has no data
# source. It only carries a zero delay, so the copy leaves it out.
[ -f "$platform/fakeram_256x64.v" ] || fail "no fakeram_256x64 model"
grep -v 'posedge clk \*> rd_out' "$platform/fakeram_256x64.v" > "$build/models/fakeram_256x64.v"

# COMPILE
# Icarus prints a "sorry" line for each edge-sensitive ifnone path of the
# sequential models. Specify blocks are not simulated, so these are filtered.
rm -f "$build/fourstate.vvp" "$log"
if ! iverilog -g2012 -s hornachos_map_fourstate_tb -o "$build/fourstate.vvp" \
        tests/fourstate/hornachos_map_fourstate_tb.v "$rtl_dir"/*.v "$build"/models/*.v \
        > "$build/compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" || true
    fail "compilation failed"
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" || true

# SIMULATE
status=0
timeout 300 vvp -n "$build/fourstate.vvp" > "$log" 2>&1 || status=$?
cat "$log"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
tail -n 5 "$log" | grep -q "^FOURSTATE PASS" || fail "no PASS line in $log"
