# The project's own checks of what sign-off does not measure: scan shift through every
# chain, known control outputs after reset, write and read latency, and the layout targets

CHECKS_DIR = $(BUILD)/checks
CHECK_KIT ?= /opt/orfs/flow/platforms/asap7
CHECK_LIBERTY = $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*
CHECK_SRAMS = tb/sram/fakeram_256x64.sv tb/sram/fakeram7_256x32.sv

.PHONY: checks scan-partition scan-top xcheck write-latency targets
checks: scan-partition xcheck write-latency targets

# Scan shift
# Chains are traced in the netlist, then a pattern is shifted through each at the
# shift period and must come out after exactly the chain's length.
SCAN_PART_NETLIST ?= $(BUILD)/wcb_partition/final/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/wcb_top/eco/eco.v
SCAN_PERIOD_NS = 10.0

# $(call scan_run,DIR,TOP,NETLIST[,BLOCK_NETLIST])
define scan_run
@test -f $(3) || { echo "scan: $(3) does not exist"; exit 1; }
$(if $(4),@test -f $(4) || { echo "scan: $(4) does not exist"; exit 1; })
@rm -rf $(1) && mkdir -p $(1)
python3 scripts/liberty_models.py $(3) $(4) --liberty '$(CHECK_LIBERTY)' --out $(1)/cells.v
python3 scripts/scan_chains.py prepare $(3) --top $(2) $(if $(4),--block-netlist $(4)) \
  --period-ns $(SCAN_PERIOD_NS) --out $(1)
@printf '%s\n' $(1)/cells.v $(CHECK_SRAMS) $(4) $(3) $(1)/scan_tb.sv > $(1)/files.f
$(call check_sim,$(1)/files.f,scan_tb,$(1)/sim.log)
python3 scripts/scan_chains.py check --out $(1) --log $(1)/sim.log > $(1)/scan.rpt; \
  status=$$?; cat $(1)/scan.rpt; exit $$status
endef

scan-partition:
	$(call scan_run,$(CHECKS_DIR)/scan-partition,wcb_partition,$(SCAN_PART_NETLIST))

scan-top:
	$(call scan_run,$(CHECKS_DIR)/scan-top,wcb_top,$(SCAN_TOP_NETLIST),$(SCAN_PART_NETLIST))

# Four-state run after reset
# The testbench applies both resets with the clocks running and the inputs idle, starts a
# clear over the ring, and fails on any unknown control output from the end of reset on.
# XCHECK_RTL names another RTL folder (a copy with a fault, for one). The second run puts
# the partition's layout netlist inside the top's RTL when that netlist exists.
XCHECK_RTL ?= rtl
XCHECK_PART_ONLY = wcb_partition wcb_bank wcb_bank_port wcb_combine_buffer wcb_lane_select \
  wcb_read_merge wcb_sram_data wcb_sram_check wcb_hsiao_encode wcb_hsiao_decode
XCHECK_TOP_RTL = $(XCHECK_RTL)/wcb_pkg.sv $(filter-out $(XCHECK_RTL)/wcb_pkg.sv \
  $(foreach m,$(XCHECK_PART_ONLY),$(XCHECK_RTL)/$(m).sv),$(wildcard $(XCHECK_RTL)/*.sv))

# $(call xcheck_run,DIR,FILES)
define xcheck_run
@rm -rf $(1) && mkdir -p $(1)
@printf '%s\n' $(2) tests/xcheck_tb.sv > $(1)/files.f
$(call check_sim,$(1)/files.f,xcheck_tb,$(1)/sim.log)
@grep -E '^XCHECK|^SIM EXIT|Assert|ERROR|rror:' $(1)/sim.log | head -40
@grep -q '^SIM EXIT 0$$' $(1)/sim.log && ! grep -q -E 'Assert|ERROR|rror:' $(1)/sim.log && \
  test "$$(grep -E '^XCHECK (PASS|FAIL)' $(1)/sim.log | tail -1)" = "XCHECK PASS"
endef

.PHONY: xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_run,$(CHECKS_DIR)/xcheck-rtl,$(XCHECK_RTL)/wcb_pkg.sv \
	  $(filter-out $(XCHECK_RTL)/wcb_pkg.sv,$(wildcard $(XCHECK_RTL)/*.sv)) $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv))

xcheck-netlist:
	@test -f $(SCAN_PART_NETLIST) || { echo "xcheck: $(SCAN_PART_NETLIST) does not exist"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xcheck-netlist
	python3 scripts/liberty_models.py $(SCAN_PART_NETLIST) --liberty '$(CHECK_LIBERTY)' \
	  --out $(CHECKS_DIR)/xcheck-cells.v
	$(call xcheck_run,$(CHECKS_DIR)/xcheck-netlist,+define+SYNTHESIS $(CHECKS_DIR)/xcheck-cells.v \
	  $(wildcard tb/sram/*.sv) $(SCAN_PART_NETLIST) $(XCHECK_TOP_RTL))

# Layout targets
# Reads each level's sign-off report (build/signoff/NAME/report.json unless given in
# TARGETS_ARGS, for example --top-report PATH) with the final netlists, the top's DEF and
# the partition's LEF. A missing report, file or figure fails. A miss passes as open only
# while signoff/pending lists the key printed beside it, and a row there under which
# nothing misses fails. The IR sum with sign-off's figure at the top is also open while
# sign-off's ir check of that run has a tool row.
TARGETS_ARGS ?=

targets:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_targets.py $(TARGETS_ARGS) > $(CHECKS_DIR)/targets.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/targets.rpt; exit $$status

# Reset synchronizer fan-out
# Each synchronizer output may reach the ready ports through logic and its own domain's
# first plain flop directly, and nothing else. RESET_FANOUT_NETLIST names another netlist
# of the top, for example the routed one with its scan flops and buffers.
RESET_FANOUT_NETLIST ?= $(BUILD)/wcb_top/synth/synth.v

.PHONY: reset-fanout
reset-fanout: $(RESET_FANOUT_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_reset_fanout.py $< --top wcb_top --liberty '$(CHECK_LIBERTY)' \
	  --blackbox wcb_partition > $(CHECKS_DIR)/reset-fanout.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/reset-fanout.rpt; exit $$status

# Cases of the layout targets and the what-if timing
# Each folder under tests/cases holds small inputs and a list of cases. A case names a
# pending list, the exit status that the check must give with it and a line it must print.
CASES_DIR = $(CHECKS_DIR)/cases
TARGETS_CASES = tests/cases/targets
TARGETS_CASE_ARGS = --partition-report $(TARGETS_CASES)/partition.json --top-report $(TARGETS_CASES)/top.json \
  --partition-netlist $(TARGETS_CASES)/netlist.v --top-netlist $(TARGETS_CASES)/netlist.v \
  --top-def $(TARGETS_CASES)/top.def --partition-lef $(TARGETS_CASES)/partition.lef \
  --partition-setup $(TARGETS_CASES)/setup.tcl --top-setup $(TARGETS_CASES)/setup.tcl \
  --top-ir-log $(TARGETS_CASES)/ir.log --top-whatif $(WHATIF_CASES)/top.rpt --top-whatif-flat $(WHATIF_CASES)/flat.rpt
WHATIF_CASES = tests/cases/what-if
WHATIF_CASE_ARGS = --partition $(WHATIF_CASES)/partition.rpt --top $(WHATIF_CASES)/top.rpt \
  --flat $(WHATIF_CASES)/flat.rpt

# $(call check_cases,FOLDER,COMMAND)
define check_cases
@mkdir -p $(CASES_DIR)
@status=0; \
while read pending code expect; do \
  case "$$pending" in ''|\#*) continue ;; esac; \
  log=$(CASES_DIR)/$(notdir $(1))-$$pending.log; \
  $(2) --pending $(1)/$$pending.pending > $$log 2>&1; rc=$$?; \
  if [ $$rc = $$code ] && grep -qF "$$expect" $$log; then \
    echo "as expected, $(notdir $(1)) $$pending: exit $$rc, $$expect"; \
  else \
    echo "WRONG, $(notdir $(1)) $$pending: exit $$rc where $$code and '$$expect' were expected (see $$log)"; \
    status=1; \
  fi; \
done < $(1)/cases; exit $$status
endef

.PHONY: test-targets test-what-if test-port-arcs
test-targets:
	$(call check_cases,$(TARGETS_CASES),python3 scripts/check_targets.py $(TARGETS_CASE_ARGS))

test-what-if:
	$(call check_cases,$(WHATIF_CASES),python3 scripts/check_what_if.py $(WHATIF_CASE_ARGS))

test-port-arcs:
	python3 tests/test_port_arcs.py

# Write and read latency
# The testbench reaches into the design for the round register and the SRAM ports, and
# runs in the four-state simulator (check_sim). LATENCY_RTL names another RTL folder, as
# for the four-state run, and LATENCY_FLAGS adds simulator options (--no-assert lets a
# faulty copy run past the RTL's own assertions).
# A full-row round written later than the requirement's limit after acceptance is a miss.
# It passes as open only while LATENCY_PENDING lists write-latency.top.full_row, and that
# row fails once no round misses.
LATENCY_RTL ?= rtl
LATENCY_FLAGS ?=
LATENCY_PENDING ?= signoff/pending
LATENCY_DIR = $(CHECKS_DIR)/write-latency$(if $(filter-out rtl,$(LATENCY_RTL)),-$(notdir $(patsubst %/,%,$(dir $(LATENCY_RTL)))))
LATENCY_SOURCES = $(LATENCY_RTL)/wcb_pkg.sv $(filter-out $(LATENCY_RTL)/wcb_pkg.sv,$(wildcard $(LATENCY_RTL)/*.sv)) \
  $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv) tests/write_latency_tb.sv

write-latency:
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(LATENCY_SOURCES) > $(LATENCY_DIR)/files.f
	$(call check_sim,$(LATENCY_DIR)/files.f,write_latency_tb,$(LATENCY_DIR)/run.log,$(LATENCY_FLAGS))
	@grep -E '^LATENCY|^SIM EXIT' $(LATENCY_DIR)/run.log | grep -v '^LATENCY over limit' | head -80
	@echo "$$(grep -c '^LATENCY over limit' $(LATENCY_DIR)/run.log) rounds above the limit, with their terms, in $(LATENCY_DIR)/run.log"
	python3 scripts/check_write_latency.py $(LATENCY_DIR)/run.log --pending $(LATENCY_PENDING) \
	  > $(LATENCY_DIR)/write-latency.rpt; status=$$?; cat $(LATENCY_DIR)/write-latency.rpt; exit $$status

# Ring reset alone
# The testbench stands for both neighbours of the ring node and resets the ring alone in
# mid-traffic at six phases of a ring cycle, with the next node ready, stalled and
# toggling. RING_RESET_RTL names another RTL folder, as for the write latency.
RING_RESET_RTL ?= rtl
RING_RESET_DIR = $(CHECKS_DIR)/ring-reset$(if $(filter-out rtl,$(RING_RESET_RTL)),-$(notdir $(patsubst %/,%,$(dir $(RING_RESET_RTL)))))
RING_RESET_SOURCES = $(RING_RESET_RTL)/wcb_pkg.sv $(filter-out $(RING_RESET_RTL)/wcb_pkg.sv,$(wildcard $(RING_RESET_RTL)/*.sv)) \
  $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv) tests/ring_reset_tb.sv

.PHONY: ring-reset
ring-reset:
	@test -f $(RING_RESET_RTL)/wcb_top.sv || { echo "ring-reset: $(RING_RESET_RTL)/wcb_top.sv does not exist"; exit 1; }
	@rm -rf $(RING_RESET_DIR) && mkdir -p $(RING_RESET_DIR)
	@printf '%s\n' $(RING_RESET_SOURCES) > $(RING_RESET_DIR)/files.f
	$(call check_sim,$(RING_RESET_DIR)/files.f,ring_reset_tb,$(RING_RESET_DIR)/run.log)
	@grep -E '^RING RESET|^SIM EXIT' $(RING_RESET_DIR)/run.log | head -100
	@grep -q '^SIM EXIT 0$$' $(RING_RESET_DIR)/run.log && \
	  test "$$(grep -E '^RING RESET (PASS|FAIL)' $(RING_RESET_DIR)/run.log | tail -1)" = "RING RESET PASS"

# Partial-row drains
# The testbench drives the ports alone and checks, in every bank, the idle drain of a
# partial row in each of the 8 entries and the drain at two thresholds set over the ring.
# DRAIN_RTL names another RTL folder, as for the write latency, and DRAIN_FLAGS adds
# simulator options.
DRAIN_RTL ?= rtl
DRAIN_FLAGS ?=
DRAIN_DIR = $(CHECKS_DIR)/drain$(if $(filter-out rtl,$(DRAIN_RTL)),-$(notdir $(patsubst %/,%,$(dir $(DRAIN_RTL)))))
DRAIN_SOURCES = $(DRAIN_RTL)/wcb_pkg.sv $(filter-out $(DRAIN_RTL)/wcb_pkg.sv,$(wildcard $(DRAIN_RTL)/*.sv)) \
  $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv) tests/drain_tb.sv

.PHONY: drain
drain:
	@test -f $(DRAIN_RTL)/wcb_top.sv || { echo "drain: $(DRAIN_RTL)/wcb_top.sv does not exist"; exit 1; }
	@rm -rf $(DRAIN_DIR) && mkdir -p $(DRAIN_DIR)
	@printf '%s\n' $(DRAIN_SOURCES) > $(DRAIN_DIR)/files.f
	$(call check_sim,$(DRAIN_DIR)/files.f,drain_tb,$(DRAIN_DIR)/run.log,$(DRAIN_FLAGS))
	@grep -E '^DRAIN|DRAIN edge|^BENCH|^SIM EXIT' $(DRAIN_DIR)/run.log | head -60
	@grep -q '^SIM EXIT 0$$' $(DRAIN_DIR)/run.log && \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' $(DRAIN_DIR)/run.log | tail -1)" = "BENCH PASS"

# The top's static IR drop, with each partition's power (from its own sign-off run) drawn
# through the top's vias onto its M6 straps. It stands in for sign-off's ir check at the top
# while that stays open (signoff/pending), and fails unless both rails report a drop of at
# most 1.5% and, with the partition's own drop added, at most 2%.
IR_TOP_DEF ?= $(PNR_BUILD)/wcb_top/eco/eco.def
IR_TOP_LEF ?= $(PNR_BUILD)/wcb_partition/abstract/wcb_partition.lef
IR_PARTITION_REPORT ?= $(BUILD)/signoff/wcb_partition/report.json
IR_TOP_DIR ?= $(CHECKS_DIR)/ir-top
.PHONY: ir-top
ir-top:
	@mkdir -p $(IR_TOP_DIR)
	@power=$$(python3 scripts/report_figure.py $(IR_PARTITION_REPORT) power_mw) && \
	IR_DEF=$(IR_TOP_DEF) IR_BLOCK_LEF=$(IR_TOP_LEF) IR_SINK_LEF=$(IR_TOP_DIR)/sinks.lef IR_PARTITION_MW=$$power \
	  $(PNR) scripts/ir_top.tcl > $(IR_TOP_DIR)/ir.log 2>&1 \
	  || { tail -5 $(IR_TOP_DIR)/ir.log; exit 1; }
	@block=$$(python3 scripts/report_figure.py $(IR_PARTITION_REPORT) ir_drop_pct) && \
	awk -v block=$$block '/^Net +:/ { net = $$3 } \
	  /^Percentage drop/ { n++; sum = $$4 + block; print "ir-top: " net " " $$4 " %, with the partition " block " %: " sum " %"; \
	    if ($$4 > 1.5 || sum > 2.0) bad++ } \
	  END { if (n != 2) { print "ir-top: " n + 0 " of 2 rails reported"; exit 1 } if (bad) exit 1 }' $(IR_TOP_DIR)/ir.log
