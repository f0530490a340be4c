#!/bin/bash
# usage: tests/unit/run_top.sh [case ...] [-- plusargs]
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${TOP_BUILD:-build/rtl-west/top}
mkdir -p "$build"

cases=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    cases+=("$1")
    shift
done
[ $# -gt 0 ] && shift
[ ${#cases[@]} -eq 0 ] && cases=(small)

verilator --binary --timing -O2 -j 3 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module akepa_top_tb --Mdir "$build/obj" -o akepa_top_tb \
    rtl/*.sv tb/fakeram7_256x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv tests/unit/akepa_top_tb.sv \
    > "$build/build.log" 2>&1 || { echo "FAIL: build, see $build/build.log"; exit 1; }

status=0
for name in "${cases[@]}"; do
    if [ ! -f "tests/cases/$name/count.hex" ]; then
        echo "FAIL: $name: no case files in tests/cases/$name"
        status=1
        continue
    fi
    log="$build/$name.log"
    "$build/obj/akepa_top_tb" +verilator+rand+reset+2 "+case=tests/cases/$name" "$@" > "$log" 2>&1 || true
    verdict=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
    echo "$name: ${verdict:-FAIL: no verdict, see $log}"
    case "$verdict" in
        PASS*) ;;
        *) status=1 ;;
    esac
done
exit $status
