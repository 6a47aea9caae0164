# Testbench runs in the four-state simulator (poppy). Same runs and checks as mk/bench.mk.

BENCH_POPPY_DIR ?= $(BUILD)/bench-poppy
BENCH_POPPY_SEED ?= 1

$(BENCH_POPPY_DIR)/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_POPPY_DIR)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_SOURCES) > $@

.PHONY: bench-poppy bench-poppy-one

bench-poppy-one: $(BENCH_POPPY_DIR)/files.f
	$(SIM) -f $(BENCH_POPPY_DIR)/files.f --top wcb_tb --seed $(BENCH_POPPY_SEED) --threads 3 \
	  +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_POPPY_DIR)/$(TEST).log 2>&1; status=$$?; \
	  grep -E 'FIGURE|BENCH' $(BENCH_POPPY_DIR)/$(TEST).log; \
	  echo "poppy exit $$status, $$(grep -c ProcAssertFail $(BENCH_POPPY_DIR)/$(TEST).log) failed assertions"; \
	  test $$status -eq 0 && \
	  test "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_POPPY_DIR)/$(TEST).log | tail -1)" = "BENCH PASS"

bench-poppy: $(BENCH_POPPY_DIR)/files.f
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-poppy-one TEST=$$test > /dev/null 2>&1 || failed="$$failed $$test"; \
	  echo "$$test: $$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_POPPY_DIR)/$$test.log | tail -1)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The error counts' saturation, with the counters preloaded by the bench. Sign-off cannot
# run this build, since its mutant runs take a flattened netlist in which the counters
# have no names.
.PHONY: bench-saturation
bench-saturation: $(BENCH_POPPY_DIR)/files.f
	$(SIM) -f $(BENCH_POPPY_DIR)/files.f --top wcb_tb --seed $(BENCH_POPPY_SEED) --threads 3 \
	  -D WCB_BENCH_PRELOAD +test=count_saturation +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_POPPY_DIR)/count_saturation.log 2>&1; status=$$?; \
	  grep -E 'count_saturation|BENCH' $(BENCH_POPPY_DIR)/count_saturation.log; \
	  test $$status -eq 0 && \
	  test "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_POPPY_DIR)/count_saturation.log | tail -1)" = "BENCH PASS"
