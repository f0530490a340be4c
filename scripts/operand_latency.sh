#!/bin/bash
# usage: scripts/operand_latency.sh [synth|place|final|top] [--selftest]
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
        synth|place|final|top) stage=$argument ;;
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

# netlists
results=build/flow/akepa_tile/results/asap7/akepa_tile/base
if [ "$stage" = top ]; then
    netlist=${OPERAND_LATENCY_TILE:-$results/6_final.v}
    top=${OPERAND_LATENCY_TOP:-build/flow/akepa/results/asap7/akepa/base/6_final.v}
    [ -f "$netlist" ] || fail "routed tile netlist $netlist not found"
    [ -f "$top" ] || fail "routed top netlist $top not found"
elif [ "$stage" = synth ] || [ "$stage" = final ]; then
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
if [ "$stage" = top ]; then
    # The top's clock tree reaches the tiles through different numbers of buffers, so at zero
    # delay a tile could take in the same time step what its neighbour has just launched. The
    # scan shift check's copies of the models give every flop output 100 ps and drop the timing
    # checks, which also takes a quarter off the run time.
    mapfile -t models < <(python3 -B -c '
import sys
from pathlib import Path
sys.path.insert(0, "scripts")
import scan_shift
print("\n".join(str(model) for model in scan_shift.cell_models(Path(sys.argv[1]))))' "$build")
    [ ${#models[@]} -gt 1 ] || fail "no cell models written to $build/cells"
else
    for model in "${models[@]}"; do
        for vt in L SL; do
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$build/cells/$(basename "$model" .v)_$vt.v"
        done
    done
    models+=("$build"/cells/*.v)
fi

# selftest netlist
# Tile 3 gets a copy of the netlist in which the output register of the operand valid bit is
# replaced by an inverter (the flop drives QN), so that tile is one cycle short on that bit.
# In the top stage a copy of the top netlist points instance tile3 at that module.
parameters=()
mutant=()
if [ $selftest -eq 1 ]; then
    mutant=("$build/akepa_tile_mutant.v")
    if [ "$stage" = top ]; then
        python3 - "$top" "$build/akepa_mutant.v" <<'EOF' || fail "selftest: no instance tile3 in $top"
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"^(\s*)akepa_tile(\s+tile3\s*\()", r"\1akepa_tile_mutant\2", text, flags=re.M)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
EOF
        top=$build/akepa_mutant.v
    fi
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
    [ "$stage" = top ] || parameters=(-P operand_latency_tb.MUTANT_TILE=3)
fi

# build and run
bench=operand_latency_tb
sources=("$netlist" "${mutant[@]}" "${models[@]}")
if [ "$stage" = top ]; then
    bench=operand_latency_top_tb
    sources=("$top" "${sources[@]}" tb/fakeram7_256x256.sv)
fi
timeout 900 iverilog -g2012 -s $bench "${parameters[@]}" -o "$build/$bench.vvp" tests/$bench.sv "${sources[@]}" \
    > "$build/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out in iverilog, see $build/build.log"
[ $status -eq 0 ] || fail "iverilog failed, see $build/build.log"

log=$build/run.log
timeout 1800 vvp -n "$build/$bench.vvp" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out in vvp, see $log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $log"
grep -E "^(tile|port|first|ring|unknown| +[0-9])" "$log"
verdict=$(grep -E "^(PASS|FAIL) operand_latency" "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $log"

if [ $selftest -eq 1 ]; then
    case "$verdict" in
        FAIL*) ;;
        *) fail "selftest: $stage netlist with a flop removed in tile 3 passed" ;;
    esac
    # the top run must fail on tile 3 itself, not on a time-out or another tile
    if [ "$stage" = top ]; then
        rows=$(grep -E "^ +[0-7]  " "$log" | awk '{ print $1, $2, $3 }')
        echo "$rows" | grep -qE "^3 ([^2]|2 to)" || fail "selftest: tile 3 kept its latency"
        [ "$(echo "$rows" | grep -cE "^[0-7] 2 [0-9]")" -eq 7 ] || fail "selftest: a tile other than 3 changed"
    fi
    echo "PASS operand_latency selftest: $stage netlist with a flop removed in tile 3 failed as it must"
    exit 0
fi

echo "$verdict ($stage netlist)"
case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
esac
