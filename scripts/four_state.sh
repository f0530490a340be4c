#!/bin/bash
# usage: scripts/four_state.sh [rtl|netlist|final] [--selftest] [+cycles=N] [+reset_cycles=N]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

mode=rtl
selftest=0
plusargs=()
for argument in "$@"; do
    case "$argument" in
        rtl|netlist|final) mode=$argument ;;
        --selftest) selftest=1 ;;
        +*) plusargs+=("$argument") ;;
        *) fail "unknown argument $argument" ;;
    esac
done

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

build=build/checks/four_state/$mode
[ $selftest -eq 1 ] && build=$build/selftest
mkdir -p "$build"

# sources
if [ "$mode" = rtl ]; then
    sources=(rtl/*.sv tb/fakeram7_256x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv)
else
    netlist=1_2_yosys.v
    [ "$mode" = final ] && netlist=6_final.v
    top=build/flow/akepa/results/asap7/akepa/base/$netlist
    tile=build/flow/akepa_tile/results/asap7/akepa_tile/base/$netlist
    for netlist in "$top" "$tile"; do
        [ -f "$netlist" ] || fail "netlist $netlist not found"
    done

    # The kit has RVT models only, so the LVT and SLVT cells get renamed copies in the build folder.
    kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    models=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v")
    for model in "${models[@]}"; do
        [ -f "$model" ] || fail "kit cell model $model not found"
    done
    mkdir -p "$build/cells"
    for model in "${models[@]}"; do
        for vt in L SL; do
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$build/cells/$(basename "$model" .v)_$vt.v"
        done
    done
    sources=("$top" "$tile" tb/fakeram7_256x256.sv "${models[@]}" "$build"/cells/*.v)
fi

# build
timeout 900 iverilog -g2012 -s four_state_tb -o "$build/four_state_tb.vvp" \
    tests/four_state_tb.sv "${sources[@]}" > "$build/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out in iverilog, see $build/build.log"
[ $status -eq 0 ] || fail "iverilog failed, see $build/build.log"

# run
run() {
    local log=$1
    shift
    timeout 1800 vvp -n "$build/four_state_tb.vvp" "$@" > "$log" 2>&1
    local status=$?
    [ $status -eq 124 ] && fail "time-out in vvp, see $log"
    [ $status -eq 0 ] || fail "vvp exited with $status, see $log"
    grep -E "^(checked|  )" "$log"
    verdict=$(grep -E "^(PASS|FAIL) four_state" "$log" | tail -1)
    [ -n "$verdict" ] || fail "no verdict in $log"
}

if [ $selftest -eq 1 ]; then
    run "$build/run.log" +no_reset "${plusargs[@]}"
    case "$verdict" in
        FAIL*) echo "PASS four_state selftest: $mode run without reset failed as it must ($verdict)" ;;
        *) fail "selftest: $mode run without reset passed" ;;
    esac
    exit 0
fi

run "$build/run.log" "${plusargs[@]}"
echo "$verdict ($mode)"
case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
esac
