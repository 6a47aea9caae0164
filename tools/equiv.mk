# Equivalence of a netlist with its RTL by eqcheck: make equiv-partition [NETLIST=...], and
# make equiv-top [TOP_EQUIV_NETLIST=...] with the partitions as black boxes
#
# The scan outputs are taken off the reference and off a copy of the netlist, and
# scan_en is held at 0, so a netlist with stitched chains compares in func mode.
# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs one level below.

NETLIST ?= $(BUILD)/wcb_partition/synth/synth.v
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4
EQUIV_DIR = $(BUILD)/wcb_partition/equiv
EQUIV_LIB_DIR = /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram7_256x32.lib
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wcb_partition.json"))["files"]))')

# Stages guide the search only where they come from the same synthesis run
EQUIV_STAGES = $(wildcard $(dir $(NETLIST))stages)

.PHONY: equiv-partition
equiv-partition: $(NETLIST) $(EQUIV_RTL)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top wcb_partition $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/remove_ports.py --top wcb_partition --port scan_out $(NETLIST) $(EQUIV_DIR)/in/net.v
	$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'wcb_partition'"; \
	  echo "verilog_design2_top: 'wcb_partition'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_STAGES),echo "hints: ['in/stages']";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: $(NETLIST) is not proved equal to the RTL"; exit 1; fi

comma = ,

# The top: the partitions are black boxes compared at their pins, both clocks are listed,
# and control_rule is off, so glitches and crossings are left to sign-off's crossings check.
TOP_EQUIV_NETLIST ?= $(BUILD)/wcb_top/eco/eco.v
TOP_EQUIV_DIR = $(BUILD)/wcb_top/equiv
TOP_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wcb_top.json"))["files"]))')
TOP_EQUIV_STAGES = $(BUILD)/wcb_top/synth/stages

.PHONY: equiv-top
equiv-top: $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_RTL)
	rm -rf $(TOP_EQUIV_DIR)
	mkdir -p $(TOP_EQUIV_DIR)/in
	$(SYNTH) ref --top wcb_top --blackbox wcb_partition $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(TOP_EQUIV_DIR)/in/ref.findings -o $(TOP_EQUIV_DIR)/in/ref.v $(TOP_EQUIV_RTL) \
	  > $(TOP_EQUIV_DIR)/ref.log 2>&1 || { cat $(TOP_EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/remove_ports.py --top wcb_top --port scan_out $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_DIR)/in/net.v
	$(if $(wildcard $(TOP_EQUIV_STAGES)),cp -r $(TOP_EQUIV_STAGES) $(TOP_EQUIV_DIR)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'wcb_top'"; \
	  echo "verilog_design2_top: 'wcb_top'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(wildcard $(TOP_EQUIV_STAGES)),echo "hints: ['in/stages']";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(TOP_EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(TOP_EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: $(TOP_EQUIV_NETLIST) is not proved equal to the RTL"; exit 1; fi
