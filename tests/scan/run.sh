#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

input=${1:-build/flow/results/asap7/hornachos_map/base/6_final.odb}
order=${2:-$(dirname "${input/\/results\//\/reports\/}")/scan_chains.txt}
build=build/scan
log=$build/scan.log

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v openroad >/dev/null || fail "openroad not found"

# Older Icarus releases leave the delayed signals of the cells' timing checks
# undriven, so every kit flop reads X.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '${version:-none}'"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$input" ] || fail "no $input"
[ -f "$order" ] || fail "no chain report $order"
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$build"

# NETLIST
# A database is written out without its taps, fill and decaps, which have no
# signal pins.
case "$input" in
    *.odb)
        netlist=$build/hornachos_map_scan.v
        rm -f "$netlist"
        timeout 300 openroad -threads 2 -no_init -no_splash > "$build/netlist.log" 2>&1 <<EOF || fail "writing the netlist failed, see $build/netlist.log"
read_db $input
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  set signal_pins 0
  foreach mterm [\$master getMTerms] {
    if {[\$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {\$signal_pins == 0} {
    dict set physical [\$master getName] 1
  }
}
write_verilog -remove_cells [dict keys \$physical] $netlist
exit
EOF
        [ -s "$netlist" ] || fail "no netlist written from $input"
        ;;
    *.v)
        netlist=$input
        ;;
    *)
        fail "$input is neither a database (.odb) nor a netlist (.v)"
        ;;
esac
echo "netlist: $netlist (from $input)"

# KIT MODELS
# The kit has Verilog models for the R flavour alone, so runtime copies are
# made for L and SL. Flop and latch outputs get 20 ps, because clock buffers
# and gates have no delay here and a flop behind them would otherwise take in
# its neighbour's new value on the same edge. The gates that only form the
# conditions of the timing checks are left out of the copies, because Icarus
# does not run those checks and the gates cost a sixth of the run time.
rm -rf "$build/models"
mkdir -p "$build/models"
models=("$platform"/verilog/stdcell/asap7sc7p5t_*.v)
[ -f "${models[0]}" ] || fail "no cell models in $platform/verilog/stdcell"
for flavour in R L SL; do
    for model in "${models[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.02 (\2, int_fwire_\3);/' \
            -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*\(and\|or\|not\|buf\|nand\|nor\|xor\|xnor\) (/d}' \
            "$model" > "$build/models/${flavour}_$(basename "$model")"
    done
done
sequential=$build/models/L_asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$sequential" ] || fail "no sequential cell models"
[ "$(grep -c 'buf #0.02' "$sequential")" -gt 0 ] || fail "no flop output found in the sequential models"

# Icarus cannot parse the SRAM model's edge-sensitive path, which has no data
# source. It only carries a zero delay, so the copy leaves it out.
[ -f "$platform/verilog/fakeram_256x64.v" ] || fail "no fakeram_256x64 model"
grep -v 'posedge clk \*> rd_out' "$platform/verilog/fakeram_256x64.v" > "$build/models/fakeram_256x64.v"

# CHAINS
# The trace runs on one thread beside the compilation.
rm -f "$build/chains.txt" "$build/plusargs.txt" "$build/trace.status"
(
    status=0
    HMAP_SCAN_LEFS="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef" \
    HMAP_SCAN_NETLIST=$netlist \
    HMAP_SCAN_ORDER=$order \
    HMAP_SCAN_TRACE=$build/chains.txt \
    HMAP_SCAN_PLUSARGS=$build/plusargs.txt \
        timeout 300 openroad -threads 1 -no_init -no_splash -exit tests/scan/trace_chains.tcl \
        > "$build/trace.log" 2>&1 || status=$?
    echo "$status" > "$build/trace.status"
) &
trace_job=$!

# COMPILE
# Icarus prints a "sorry" line for each edge-sensitive ifnone path of the
# sequential models. Specify blocks are not simulated, so these are filtered.
rm -f "$build/scan.vvp" "$log"
if ! iverilog -g2012 -s hornachos_map_scan_tb -o "$build/scan.vvp" \
        tests/scan/hornachos_map_scan_tb.v "$netlist" "$build"/models/*.v \
        > "$build/compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | head -n 40 || true
    wait "$trace_job" || true
    fail "compilation failed"
fi

wait "$trace_job" || true
trace_status=$(cat "$build/trace.status" 2>/dev/null || echo missing)
grep "^scan trace" "$build/trace.log" || true
[ -f "$build/chains.txt" ] && cat "$build/chains.txt"
[ -f "$build/plusargs.txt" ] || fail "the chain trace stopped with status $trace_status, see $build/trace.log"

# SIMULATE
status=0
mapfile -t plusargs < "$build/plusargs.txt"
timeout 900 vvp -n "$build/scan.vvp" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -v "^warning: ce_in=1" "$log" || true
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
tail -n 5 "$log" | grep -q "^SCAN SHIFT PASS" || fail "no PASS line in $log"
[ "$trace_status" = 0 ] || fail "the chain trace found faults, see $build/trace.log"
