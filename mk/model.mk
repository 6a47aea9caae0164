# Protocol models and the reference model

MODEL_DIR := $(BUILD)/model
MODEL_SRC := protocol
MODEL_NAMES := bank_messages bank_pipeline
MODEL_FAULTS := $(MODEL_SRC)/faults.list
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-bad model-reference

model: model-reference
	mkdir -p $(MODEL_DIR)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$name.c $(MODEL_SRC)/$$name.m || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  summary=$$(grep -E 'states, [0-9]+ rules fired' $(MODEL_DIR)/$$name.log | tail -1); \
	  if [ $$rc = 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "PASS $$name:$$summary"; \
	  else \
	    echo "FAIL $$name (exit $$rc, see $(MODEL_DIR)/$$name.log)"; status=1; \
	  fi; \
	done; exit $$status

# Every known-bad variant must fail on its own property
model-bad:
	mkdir -p $(MODEL_DIR)
	@status=0; \
	while read name fault expect; do \
	  case "$$name" in ''|\#*) continue ;; esac; \
	  variant=$$name-fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $(MODEL_SRC)/$$name.m > $(MODEL_DIR)/$$variant.m; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$variant.c $(MODEL_DIR)/$$variant.m || { status=1; continue; }; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$variant $(MODEL_DIR)/$$variant.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$variant > $(MODEL_DIR)/$$variant.log 2>&1; rc=$$?; \
	  if [ $$rc = 1 ] && grep -qF "$$expect" $(MODEL_DIR)/$$variant.log; then \
	    echo "CAUGHT $$variant: $$expect"; \
	  else \
	    echo "MISSED $$variant (exit $$rc, see $(MODEL_DIR)/$$variant.log)"; status=1; \
	  fi; \
	done < $(MODEL_FAULTS); exit $$status

model-reference:
	python3 tests/test_model.py
