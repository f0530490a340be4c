#!/bin/bash
# usage: scripts/operand_latency.sh [synth|place|final] [--selftest]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL operand_latency: $*"
    exit 1
}

stage=synth
selftest=0
for argument in "$@"; do
    case "$argument" in
        synth|place|final) stage=$argument ;;
        --selftest) selftest=1 ;;
        *) fail "unknown argument $argument" ;;
    esac
done

for tool in iverilog vvp timeout python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

build=build/checks/operand_latency/$stage
[ $selftest -eq 1 ] && build=$build/selftest
mkdir -p "$build"

# tile netlist
results=build/flow/akepa_tile/results/asap7/akepa_tile/base
if [ "$stage" = synth ] || [ "$stage" = final ]; then
    netlist=$results/1_2_yosys.v
    [ "$stage" = final ] && netlist=$results/6_final.v
    [ -f "$netlist" ] || fail "gate-level tile netlist $netlist not found"
else
    [ -f "$results/3_place.odb" ] || fail "placed tile database $results/3_place.odb not found"
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$build/akepa_tile_place.v
    rm -f "$netlist"
    echo "read_db $results/3_place.odb
write_verilog $netlist" > "$build/write_netlist.tcl"
    timeout 600 openroad -no_init -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1
    [ -s "$netlist" ] || fail "openroad wrote no netlist, see $build/write_netlist.log"
fi

# kit cell models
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

# selftest netlist
# Tile 3 gets a copy of the netlist in which the output register of the operand valid bit is
# replaced by an inverter (the flop drives QN), so that tile is one cycle short on that bit.
parameters=()
mutant=()
if [ $selftest -eq 1 ]; then
    mutant=("$build/akepa_tile_mutant.v")
    python3 - "$netlist" "${mutant[0]}" <<'EOF' || fail "selftest: no valid_east flop to remove in $netlist"
import re
import sys

text = open(sys.argv[1]).read()
text, modules = re.subn(r"^module akepa_tile\s*\(", "module akepa_tile_mutant (", text, flags=re.M)
flop = re.compile(r"(?:DFFHQN|SDFH)x\d_ASAP7_75t_(?:L|R|SL)\s+(\\valid_east\$\S*)\s*\((.*?)\);", re.S)
found = flop.search(text)
if modules != 1 or not found:
    sys.exit(1)
pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", found.group(2)))
inverter = f"INVx1_ASAP7_75t_R {found.group(1)} (.A({pins['D']}), .Y({pins['QN']}));"
open(sys.argv[2], "w").write(text[:found.start()] + inverter + text[found.end():])
EOF
    parameters=(-P operand_latency_tb.MUTANT_TILE=3)
fi

# build and run
timeout 900 iverilog -g2012 -s operand_latency_tb "${parameters[@]}" -o "$build/operand_latency_tb.vvp" \
    tests/operand_latency_tb.sv "$netlist" "${mutant[@]}" "${models[@]}" "$build"/cells/*.v \
    > "$build/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out in iverilog, see $build/build.log"
[ $status -eq 0 ] || fail "iverilog failed, see $build/build.log"

log=$build/run.log
timeout 1800 vvp -n "$build/operand_latency_tb.vvp" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out in vvp, see $log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $log"
grep -E "^(tile|port| +[0-9])" "$log"
verdict=$(grep -E "^(PASS|FAIL) operand_latency" "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $log"

if [ $selftest -eq 1 ]; then
    case "$verdict" in
        FAIL*) echo "PASS operand_latency selftest: $stage netlist with a flop removed in tile 3 failed as it must" ;;
        *) fail "selftest: $stage netlist with a flop removed in tile 3 passed" ;;
    esac
    exit 0
fi

echo "$verdict ($stage netlist)"
case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
esac
