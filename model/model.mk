# Murphi ordering models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_DIR = $(BUILD)/model
MODEL_SOURCES = model/murphi

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline model-faults

# Generate, compile and run one model, which must finish without an error
# $(1) model name, $(2) fault number
define model_pass
	@echo "model: $(1) fault $(2), expecting no error"
	@mkdir -p $(MODEL_DIR)
	sed 's/^  FAULT: 0;/  FAULT: $(2);/' $(MODEL_SOURCES)/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)_$(2) > $(MODEL_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -A3 "State Space Explored" $(MODEL_DIR)/$(1)_$(2).log | tail -2; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1)_$(2).log; then \
	  grep -A2 "error trace for the error" $(MODEL_DIR)/$(1)_$(2).log; \
	  echo "model: $(1) failed, see $(MODEL_DIR)/$(1)_$(2).log"; exit 1; fi
	@echo "model: $(1) passed"
endef

# Run a fault variant, which must stop on the named error
# $(1) model name, $(2) fault number, $(3) threads, $(4) expected error text
define model_fault
	@echo "model: $(1) fault $(2), expecting: $(4)"
	@mkdir -p $(MODEL_DIR)
	sed 's/^  FAULT: 0;/  FAULT: $(2);/' $(MODEL_SOURCES)/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	$(RUMUR) --threads $(3) --output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)_$(2) > $(MODEL_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(1) fault $(2) ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '$(4)' $(MODEL_DIR)/$(1)_$(2).log; then \
	  echo "model: $(1) fault $(2) did not give the expected counterexample"; exit 1; fi; \
	grep '^Rule' $(MODEL_DIR)/$(1)_$(2).log | sed 's/^/  /'
	@echo "model: $(1) fault $(2) found"
endef

model-messages:
	$(call model_pass,lsu_messages,0)

model-pipeline:
	$(call model_pass,lsu_pipeline,0)

# Show that each kind of check fails on a known bad design
# One thread gives the message model its shortest traces.
model-faults:
	$(call model_fault,lsu_messages,1,1,store arrives after a younger overlapping load was committed)
	$(call model_fault,lsu_messages,2,1,load returns data other than the youngest older store or memory)
	$(call model_fault,lsu_messages,3,1,liveness property \"everything drains\" violated)
	$(call model_fault,lsu_pipeline,1,$(MODEL_THREADS),load returns data other than the youngest older store or memory\|select reads an entry released after its match)
	$(call model_fault,lsu_pipeline,2,$(MODEL_THREADS),invariant \"a committed entry can always drain\" failed)
	$(call model_fault,lsu_pipeline,3,$(MODEL_THREADS),load returns data other than the youngest older store or memory)
	$(call model_fault,lsu_pipeline,4,$(MODEL_THREADS),misspeculation report differs from the reference)
