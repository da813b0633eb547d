# Murphi models, reference model tests and case files

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MURPHI_MODELS := ring_order staging_write staging_read

.PHONY: model model_test cases

model: $(addprefix model-,$(MURPHI_MODELS))

# Every model must finish within five minutes, so the run is cut off there
model-%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -E 'error|states, ' $(MODEL_BUILD)/$*.log

model_test:
	cd $(MODEL_DIR) && python3 -m unittest -v test_model

cases:
	cd $(MODEL_DIR) && python3 make_cases.py
