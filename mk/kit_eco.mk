# GDS of the kit-update ECO stages, and the checksums of the frozen databases

# The cells' layouts are the installed kit's, which the update leaves as they are.
KIT_UPDATE_LEFS = $(abspath $(KIT_UPDATE_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_UPDATE_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_UPDATE_DIR)/lef/fakeram_256x64.lef $(KIT_UPDATE_DIR)/lef/fakeram7_256x32.lef)

$(PNR_BUILD)/wcb_partition/kit_eco/kit_eco.gds: $(PNR_BUILD)/wcb_partition/kit_eco/kit_eco.odb scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(@D)/kit_eco.def -rd gds=$@ \
	  -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_UPDATE_LEFS)" -rd cells="$(KIT_GDS)" \
	  -rd empty='fakeram.*' > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

$(PNR_BUILD)/wcb_top/kit_eco/kit_eco.gds: $(PNR_BUILD)/wcb_top/kit_eco/kit_eco.odb \
  $(PNR_BUILD)/wcb_partition/kit_eco/kit_eco.gds scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(@D)/kit_eco.def -rd gds=$@ \
	  -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_UPDATE_LEFS) $(abspath $(PNR_BUILD))/wcb_partition/kit_abstract/wcb_partition.lef" \
	  -rd cells="$(KIT_GDS)" -rd blocks="$(abspath $(PNR_BUILD))/wcb_partition/kit_eco/kit_eco.gds" \
	  -rd empty='fakeram.*' > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

# Checksums of the DEF and netlist of each level's frozen database, named from the
# level's folder, as the kit-update ECO stage compares them
.PHONY: frozen-checksums
frozen-checksums:
	@mkdir -p signoff/frozen
	cd $(PNR_BUILD)/wcb_partition && md5sum $(PART_FROZEN)/$(PART_FROZEN).def $(PART_FROZEN)/$(PART_FROZEN).v \
	  > $(CURDIR)/signoff/frozen/wcb_partition.md5.new || { rm -f $(CURDIR)/signoff/frozen/wcb_partition.md5.new; exit 1; }
	cd $(PNR_BUILD)/wcb_top && md5sum $(TOP_FROZEN)/$(TOP_FROZEN).def $(TOP_FROZEN)/$(TOP_FROZEN).v \
	  > $(CURDIR)/signoff/frozen/wcb_top.md5.new || { rm -f $(CURDIR)/signoff/frozen/*.md5.new; exit 1; }
	mv signoff/frozen/wcb_partition.md5.new signoff/frozen/wcb_partition.md5
	mv signoff/frozen/wcb_top.md5.new signoff/frozen/wcb_top.md5
	@cat signoff/frozen/wcb_partition.md5 signoff/frozen/wcb_top.md5
