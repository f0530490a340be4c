# project checks beside sign-off
.PHONY: four-state four-state-netlist operand-latency operand-latency-place vt-share checks-selftest

four-state:
	scripts/four_state.sh rtl

four-state-netlist:
	scripts/four_state.sh netlist

operand-latency:
	scripts/operand_latency.sh synth

operand-latency-place:
	scripts/operand_latency.sh place

vt-share:
	python3 scripts/vt_share.py

# each check must fail on its own bad input
checks-selftest:
	scripts/four_state.sh rtl --selftest
	scripts/operand_latency.sh synth --selftest
	python3 scripts/vt_share.py --selftest
