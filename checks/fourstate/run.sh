#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Four-state reset check of the top and the engine
# -----------------------------------------------------------------------------
# Usage, from the repository root:
#   checks/fourstate/run.sh          the RTL must pass
#   checks/fourstate/run.sh --final  the final revision's RTL (build/final, make final-src) must pass
#   checks/fourstate/run.sh --bad    the case in tests/cases/fourstate must fail

set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "fourstate: $*" >&2
    exit 1
}

case "${1:-}" in
    "")      mode=rtl ;;
    --final) mode=final ;;
    --bad)   mode=bad ;;
    *)       echo "usage: checks/fourstate/run.sh [--final|--bad]" >&2; exit 2 ;;
esac

for tool in yosys iverilog vvp python3 patch timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[[ -f "$kit_cells" ]] || fail "kit cell models $kit_cells are missing"

bench=checks/fourstate
out=build/fourstate/$mode
rm -rf "$out"
mkdir -p "$out"

# =============================================================================
# Sources
# =============================================================================

# The bad case is a copy of rtl/ with the patch applied. The final revision's design files name the
# patched copy under build/final, and its SRAM models are taken from there too.
root=.
models_root=.
suffix=""
if [[ $mode == final ]]; then
    [[ -d build/final/rtl ]] || fail "build/final/rtl is missing (make final-src)"
    models_root=build/final
    suffix=_final
fi
bad_case=tests/cases/fourstate/out_valid_no_reset.patch
if [[ $mode == bad ]]; then
    root=$out/tree
    models_root=$root
    mkdir -p "$root"
    cp -r rtl "$root/rtl"
    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$root" < "$bad_case" \
        || fail "$bad_case does not apply to rtl/"
fi

design_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

models="$models_root/rtl/models/fakeram7_64x256.sv $models_root/rtl/models/fakeregfile_128x64.sv"
for model in $models; do
    [[ -f "$model" ]] || fail "$model is missing"
done

# The kit's cell models cannot be read by the front end, so it sees stubs
gates="ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_R"
for gate in $gates; do
    echo "module $gate (output GCLK, input ENA, input SE, input CLK); endmodule"
done > "$out/icg_stub.v"

# =============================================================================
# Netlists
# =============================================================================

# The SRAM and clock-gate cells stay instances, simulated from their models,
# and the top holds the engine's own netlist.
write_netlist() {
    local top=$1 boxes=$2
    local sources=()
    for file in $(design_files "designs/$top$suffix.json"); do
        [[ -f "$root/$file" ]] || fail "$root/$file is missing"
        sources+=("$root/$file")
    done
    TOP=$top SOURCES="${sources[*]} $models $out/icg_stub.v" NETLIST=$out/$top.v \
        BOXES="fakeram7_64x256 fakeregfile_128x64 $gates $boxes" \
        timeout 600 yosys -q -l "$out/$top.yosys.log" -c "$bench/netlist.tcl" > /dev/null 2>&1 \
        || fail "yosys could not write the $top netlist, see $out/$top.yosys.log"
}

write_netlist ldec_engine ""
write_netlist ldec_top ldec_engine

# =============================================================================
# Simulations
# =============================================================================

compile() {
    local bench_top=$1
    shift
    timeout 300 iverilog -g2012 -o "$out/$bench_top.vvp" -s "$bench_top" "$bench/$bench_top.sv" "$@" \
        $models "$kit_cells" > "$out/$bench_top.compile.log" 2>&1 \
        || fail "iverilog could not build $bench_top, see $out/$bench_top.compile.log"
}

# Prints the findings and passes on the bench's closing pass line
simulate() {
    local bench_top=$1 name=$2
    shift 2
    timeout 300 vvp -n "$out/$bench_top.vvp" "$@" > "$out/$name.log" 2>&1 \
        || fail "$name did not run to its end, see $out/$name.log"
    grep "^FOURSTATE" "$out/$name.log" | sed "s/^/$name: /"
    local verdict
    verdict=$(grep -E "^FOURSTATE (PASS|FAIL) ldec_[a-z]+:" "$out/$name.log" | tail -n 1)
    [[ -n $verdict ]] || fail "$name gave no verdict, see $out/$name.log"
    [[ $verdict == "FOURSTATE PASS"* ]]
}

compile fourstate_engine_tb "$out/ldec_engine.v"
compile fourstate_top_tb "$out/ldec_top.v" "$out/ldec_engine.v"

# The broken register drives out_valid, which the failure must name
if [[ $mode == bad ]]; then
    if simulate fourstate_top_tb top; then
        echo "fourstate: the check passed the broken case"
        exit 1
    fi
    grep -q "^FOURSTATE FAIL ldec_top out_valid is" "$out/top.log" \
        || fail "the broken case failed without naming out_valid, see $out/top.log"
    echo "fourstate: the check rejected the broken case"
    exit 0
fi

failed=0
simulate fourstate_engine_tb engine || failed=1
simulate fourstate_top_tb top || failed=1
simulate fourstate_top_tb top_core_first +core_first || failed=1
if (( failed )); then
    echo "fourstate: an output is unknown after reset, logs in $out"
    exit 1
fi
echo "fourstate: no output is unknown after reset"
