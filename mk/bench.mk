# Testbench runs in Verilator

BENCH_DIR ?= $(BUILD)/bench
BENCH_TESTS = workload random conflicts multirow partial_rmw read_race back_to_back fill_later \
              errors ring_counters resets uninit
BENCH_RTL = rtl/wcb_pkg.sv $(filter-out rtl/wcb_pkg.sv,$(wildcard rtl/*.sv))
BENCH_SOURCES = $(BENCH_RTL) $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv) tb/wcb_tb.sv
BENCH_PERIOD_NS ?= 1.111
BENCH_BUILD_JOBS ?= 3

$(BENCH_DIR)/Vwcb_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert --top-module wcb_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -j $(BENCH_BUILD_JOBS) --Mdir $(BENCH_DIR)/obj -o ../Vwcb_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench-build bench bench-one
bench-build: $(BENCH_DIR)/Vwcb_tb

# One run: its log ends in BENCH PASS or the target fails
bench-one: $(BENCH_DIR)/Vwcb_tb
	cd $(CURDIR) && $(BENCH_DIR)/Vwcb_tb +test=$(TEST) $(if $(SEED),+seed=$(SEED)) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(TEST).log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/$(TEST).log | grep -E 'FIGURE|BENCH|multirow|uninit|with reads' ; \
	  test "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$(TEST).log | tail -1)" = "BENCH PASS"

bench: $(BENCH_DIR)/Vwcb_tb
	@failed=""; start=$$(date +%s); \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-one TEST=$$test > /dev/null 2>&1 || failed="$$failed $$test"; \
	  echo "$$test: $$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1)"; \
	done; \
	echo "bench: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
