# Synthesis of both levels with gatesyn: make synth, synth-partition, synth-top

SYNTH_THREADS ?= 4
SYNTH_SCRIPT = tools/synth.tcl

# Cells barred in the script; the report fails if one shows up all the same
SYNTH_BARRED = DFFHQx4_*,DFFLQ*,DHL*,DLL*,SDF*,HB*
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])) if sys.argv[2] == "resets" else " ".join(d[sys.argv[2]]))' designs/$(1).json $(2))

PARTITION_NETLIST = $(BUILD)/wcb_partition/synth/synth.v
TOP_NETLIST = $(BUILD)/wcb_top/synth/synth.v

.PHONY: synth synth-partition synth-top
synth: synth-partition synth-top
synth-partition: $(PARTITION_NETLIST)
synth-top: $(TOP_NETLIST)

# The top keeps each partition as a black box, with the eight copies named as in the RTL
$(PARTITION_NETLIST): BLACKBOXES =
$(TOP_NETLIST): BLACKBOXES = wcb_partition

$(PARTITION_NETLIST): $(call design_field,wcb_partition,files) constraints/wcb_partition_func.sdc constraints/wcb_margins.sdc
$(TOP_NETLIST): $(call design_field,wcb_top,files) constraints/wcb_top_func.sdc constraints/wcb_top_crossings.sdc constraints/wcb_margins.sdc

$(BUILD)/%/synth/synth.v: designs/%.json $(SYNTH_SCRIPT) scripts/cell_report.py
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_RTL="$(call design_field,$*,files)" SYNTH_RESETS="$(call design_field,$*,resets)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) --run-record $(@D)/run.json $(SYNTH_SCRIPT) $* $(@D) constraints/$*_func.sdc > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/cell_report.py --top $* --max-slvt-pct 28 --barred '$(SYNTH_BARRED)' $@ > $(@D)/cell_counts.rpt \
	  || { cat $(@D)/cell_counts.rpt; exit 1; }
	@cat $(@D)/cell_counts.rpt
