`verilator_config
// scan ports are stitched after synthesis and stay open in the source
lint_off -rule UNUSEDSIGNAL -file "*rtl/akepa_tile.sv" -match "*scan_*"
