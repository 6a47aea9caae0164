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
SCAN_TOP_NETLIST ?= $(BUILD)/wcb_top/final/final.v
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
-$(call check_sim,$(1)/files.f,scan_tb,$(1)/sim.log)
python3 scripts/scan_chains.py check --out $(1) --log $(1)/sim.log > $(1)/scan.rpt; \
  status=$$?; cat $(1)/scan.rpt; exit $$status
endef

scan-partition:
	$(call scan_run,$(CHECKS_DIR)/scan-partition,wcb_partition,$(SCAN_PART_NETLIST))

scan-top:
	$(call scan_run,$(CHECKS_DIR)/scan-top,wcb_top,$(SCAN_TOP_NETLIST),$(SCAN_PART_NETLIST))
