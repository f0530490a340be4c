#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/rtl-control"
mkdir -p "$out"

sources="$root/rtl/akepa_sync.sv $root/rtl/akepa_reset_sync.sv $root/rtl/akepa_ring_node.sv $root/rtl/akepa_registers.sv $root/rtl/akepa_control.sv $root/tests/unit/control_tb.sv"

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module akepa_control \
    "$root/rtl/akepa_sync.sv" "$root/rtl/akepa_reset_sync.sv" "$root/rtl/akepa_ring_node.sv" \
    "$root/rtl/akepa_registers.sv" "$root/rtl/akepa_control.sv" > "$out/lint.log" 2>&1

# random initial values stand in for power-up state in the two-state simulator
verilator --binary --timing -j 2 -Wno-fatal --top-module control_tb \
    --x-assign unique --x-initial unique --output-split 0 --output-split-cfuncs 0 -Mdir "$out/obj_control" $sources > "$out/verilator_build.log" 2>&1
"$out/obj_control/Vcontrol_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/verilator_run.log" 2>&1
grep -q "^PASS control_tb" "$out/verilator_run.log"
for phase in 0 911 5003 13577 19999; do
    "$out/obj_control/Vcontrol_tb" +verilator+rand+reset+2 +verilator+seed+$((phase + 1)) +ring_phase=$phase > "$out/verilator_run_$phase.log" 2>&1
    grep -q "^PASS control_tb" "$out/verilator_run_$phase.log"
done

# four-state run from an unknown start
iverilog -g2012 -o "$out/control_tb.vvp" -s control_tb $sources > "$out/icarus_build.log" 2>&1
vvp -n "$out/control_tb.vvp" > "$out/icarus_run.log" 2>&1
grep -q "^PASS control_tb" "$out/icarus_run.log"

echo "PASS control unit checks"
