# Testbench cases and runs, included by the top Makefile

.PHONY: cases bench

# The cases are committed; remake them after a change to the model or the generator.
cases:
	python3 tests/gen_cases.py

# Every run in Verilator, or those named in TESTS
bench:
	tb/run_bench.sh $(TESTS)
