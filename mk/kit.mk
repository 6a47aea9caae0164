# Updated ASAP7 kit: banned cells out, M2 to M4 wire capacitance up by 10%

KIT_UPDATE_DIR = $(BUILD)/kit_update

.PHONY: kit-update test-kit

kit-update: $(KIT_UPDATE_DIR)/setRC.tcl $(BUILD)/kit_legacy/banned_cells.lef

$(BUILD)/kit_legacy/banned_cells.lef: scripts/banned_lef.py
	python3 scripts/banned_lef.py $@

$(KIT_UPDATE_DIR)/setRC.tcl: scripts/derive_kit.py
	python3 scripts/derive_kit.py $(KIT_UPDATE_DIR)

test-kit: kit-update
	python3 tests/test_derived_kit.py --kit $(KIT_UPDATE_DIR)
