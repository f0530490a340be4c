# sign-off survivors: a directed tile test for two, unit proofs for two, the top bench for one
.PHONY: mutant-tests mutant-tests-selftest mutant-proofs mutant-proofs-selftest mutant-proof-read-pending

MUTANT_BUILD = build/mutant_tests

# the directed test joins the unit tests
units: mutant-tests

mutant-tests:
	bash tests/unit/run_tile_directed.sh rtl $(MUTANT_BUILD)/tile_directed

# the test must fail on both tile mutants
mutant-tests-selftest:
	@for mutant in tag_east valid_operand; do \
	  python3 tests/unit/apply_mutant.py $$mutant $(MUTANT_BUILD)/$$mutant || exit 1; \
	  if bash tests/unit/run_tile_directed.sh $(MUTANT_BUILD)/$$mutant/rtl $(MUTANT_BUILD)/tile_directed_$$mutant; then \
	    echo "FAIL: the directed test passes on mutant $$mutant"; exit 1; \
	  fi; \
	done; \
	echo "PASS: the directed test fails on both tile mutants"

# The proofs take a minute or more each, so they stay out of the unit tests.
mutant-proofs:
	python3 tests/unit/apply_mutant.py checkpoint_haul $(MUTANT_BUILD)/checkpoint_haul
	python3 tests/formal/run_equiv.py checkpoint_haul $(MUTANT_BUILD)/checkpoint_haul/rtl \
	  --engine "abc pdr" --build $(MUTANT_BUILD)/proof_checkpoint_haul
	cd tests/formal && sby -f core_reset_delay.sby -d ../../$(MUTANT_BUILD)/core_reset_delay proof

# The helper makes the miter inductive in one step. Yices proves it in about five minutes, where
# abc pdr gave no verdict in half an hour and smtbmc z3 none in fifty minutes.
mutant-proof-read-pending:
	python3 tests/unit/apply_mutant.py read_pending $(MUTANT_BUILD)/read_pending
	python3 tests/formal/run_equiv.py read_pending $(MUTANT_BUILD)/read_pending/rtl \
	  --engine "smtbmc yices" --depth 2 --timeout 2400 --build $(MUTANT_BUILD)/proof_read_pending

# The proof must end in a counterexample when buffer 0 flags its read data after a write. A
# failure of the script itself also exits with 1, so the verdict line is checked instead.
.PHONY: mutant-proof-read-pending-selftest
mutant-proof-read-pending-selftest:
	python3 tests/unit/apply_mutant.py read_pending_write $(MUTANT_BUILD)/read_pending_write
	python3 tests/formal/run_equiv.py read_pending $(MUTANT_BUILD)/read_pending_write/rtl \
	  --engine "smtbmc yices" --depth 2 --timeout 2400 --build $(MUTANT_BUILD)/selftest_read_pending_write \
	  | tee $(MUTANT_BUILD)/selftest_read_pending_write.out
	grep -q "^FAIL read_pending: counterexample" $(MUTANT_BUILD)/selftest_read_pending_write.out
	@echo "PASS: the read_pending proof fails on mutant read_pending_write"

# Each proof must fail on a change that does reach an output, the haul proof without its reset
# assumption, and the reset delay at four edges.
mutant-proofs-selftest:
	python3 tests/unit/apply_mutant.py haul_stage3 $(MUTANT_BUILD)/haul_stage3
	python3 tests/unit/apply_mutant.py checkpoint_haul $(MUTANT_BUILD)/checkpoint_haul
	python3 tests/formal/run_equiv.py checkpoint_haul $(MUTANT_BUILD)/haul_stage3/rtl \
	  --engine "abc pdr" --build $(MUTANT_BUILD)/selftest_haul_stage3; test $$? -eq 1
	python3 tests/formal/run_equiv.py checkpoint_haul $(MUTANT_BUILD)/checkpoint_haul/rtl \
	  --engine "abc pdr" --no-assume --build $(MUTANT_BUILD)/selftest_haul_no_assume; test $$? -eq 1
	cd tests/formal && sby -f core_reset_delay.sby -d ../../$(MUTANT_BUILD)/core_reset_delay_selftest selftest; \
	  test $$? -eq 2
	@echo "PASS: every proof fails on its bad input"

# The bench reports a failure with exit status 0, so the failing line is checked instead.
.PHONY: mutant-bench-selftest
mutant-bench-selftest:
	python3 tests/unit/apply_mutant.py beats_enough_moved $(MUTANT_BUILD)/beats_enough_moved
	verilator --binary --timing -j 2 --top-module akepa_tb -Mdir $(MUTANT_BUILD)/bench_beats_enough_moved \
	  -o akepa_tb tb/akepa_tb.sv tb/fakeram7_256x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
	  $(MUTANT_BUILD)/beats_enough_moved/rtl/*.sv > $(MUTANT_BUILD)/bench_beats_enough_moved.log 2>&1
	$(MUTANT_BUILD)/bench_beats_enough_moved/akepa_tb +test=west_stall +seed=1 +period_ns=0.8928 \
	  | tee $(MUTANT_BUILD)/bench_beats_enough_moved.out
	grep -q "^BENCH FAIL west beat .* beyond the" $(MUTANT_BUILD)/bench_beats_enough_moved.out
	@echo "PASS: the west_stall run fails on mutant beats_enough_moved"
