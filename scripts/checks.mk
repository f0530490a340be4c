# project checks beside sign-off
.PHONY: scan-data-proof four-state four-state-netlist four-state-final operand-latency operand-latency-place
.PHONY: operand-latency-final vt-share vt-share-final flat-timing checks-selftest

scan-data-proof:
	scripts/scan_data_proof.sh

four-state:
	scripts/four_state.sh rtl

four-state-netlist:
	scripts/four_state.sh netlist

four-state-final:
	scripts/four_state.sh final

operand-latency:
	scripts/operand_latency.sh synth

operand-latency-place:
	scripts/operand_latency.sh place

operand-latency-final:
	scripts/operand_latency.sh final

# the routed top with its eight routed tiles
.PHONY: operand-latency-top operand-latency-top-selftest
operand-latency-top:
	scripts/operand_latency.sh top

operand-latency-top-selftest:
	scripts/operand_latency.sh top --selftest

vt-share:
	python3 scripts/vt_share.py

# the threshold flavors of both levels' final databases
vt-share-final:
	python3 scripts/vt_share.py build/flow/akepa_tile/results/asap7/akepa_tile/base/6_final.odb \
	  build/flow/akepa/results/asap7/akepa/base/6_final.odb

.PHONY: scan-shift-tile scan-shift-top
SCAN_SHIFT_STAGE ?= place

scan-shift-tile:
	python3 scripts/scan_shift.py tile $(SCAN_SHIFT_STAGE)

scan-shift-top:
	python3 scripts/scan_shift.py top $(SCAN_SHIFT_STAGE)

flat-timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: clock-report
clock-report:
	TILE_CLOCK_INSERTION=$$(sed -n 's/^export TILE_CLOCK_INSERTION = //p' flow/akepa/config.mk) \
	  openroad -no_init -exit scripts/clock_report.tcl

# each check must fail on its own bad input
checks-selftest:
	scripts/four_state.sh rtl --selftest
	scripts/scan_data_proof.sh --selftest
	scripts/operand_latency.sh synth --selftest
	python3 scripts/vt_share.py --selftest
	python3 scripts/scan_shift.py tile place --selftest
	CLOCK_SELFTEST=1 openroad -no_init -exit scripts/clock_report.tcl
	$(MAKE) --no-print-directory mutant-bench-selftest

# the same for checks that read routed layouts, run with the sign-off
.PHONY: layout-checks-selftest
layout-checks-selftest:
	FLAT_SELFTEST=1 sta -no_init -no_splash -exit scripts/flat_timing.tcl
	scripts/operand_latency.sh top --selftest
