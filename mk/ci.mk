# What CI runs on every landing: make ci
#
# The function checks of both levels with mutants and coverage, the reference model,
# the partition from synthesis through global placement with its floorplan check and
# equivalence, the constraints of both levels held to their limits before routing, the
# updated kit derived and tested against the installed one, the error counts' saturation
# with the counters preloaded, the cases of the layout targets, the what-if timing and
# the port arcs' margins, the write latency against its limit, the ring reset in
# mid-traffic, the reset synchronizers' fan-out in the top's netlist, and the partial-row
# drains of every bank.

CI_DIR = $(BUILD)/ci
CI_PART_PLACED = $(BUILD)/wcb_partition/place

.PHONY: ci ci-model ci-function ci-place ci-floorplan ci-equiv ci-early ci-kit ci-checks

ci: ci-model ci-function ci-place ci-floorplan ci-equiv ci-early ci-kit ci-checks
	@echo "ci: every step passed"

ci-model:
	python3 tests/test_model.py

ci-function:
	signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function-top
	signoff run signoff/wcb_partition.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function-partition

ci-place: place-partition synth-top

ci-floorplan: place-partition
	$(MAKE) --no-print-directory check-floorplan-partition

ci-equiv: place-partition
	$(MAKE) --no-print-directory equiv-partition NETLIST=$(CI_PART_PLACED)/place.v

ci-early: place-partition synth-top
	signoff run signoff/wcb_partition.toml --early $(CI_PART_PLACED)/place.def --out $(CI_DIR)/early-partition
	signoff run signoff/wcb_top.toml --early $(BUILD)/wcb_top/synth/synth.v --out $(CI_DIR)/early-top

ci-kit: test-kit

ci-checks: test-targets test-what-if test-port-arcs bench-saturation ring-reset reset-fanout write-latency drain
