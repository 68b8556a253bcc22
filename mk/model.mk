# -----------------------------------------------------------------------------
# model.mk  Protocol models, reference model and case files
# -----------------------------------------------------------------------------

PYTHON        ?= python3
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_BUILD   := build/model
MODEL_CASES   := classify_basic.memh classify_random.memh

.PHONY: model model-unit cases

# -----------------------------------------------------------------------------
# Murphi models
# -----------------------------------------------------------------------------

# $(1) verifier name, $(2) Murphi source
define model_build
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# $(1) model that must pass
define model_pass
	@echo "model: $(1)"
	$(call model_build,$(1),model/$(1).m)
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	  grep -A2 "State Space Explored" $(MODEL_BUILD)/$(1).log | tail -n 1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    grep -m 3 "failed\|violated\|deadlock" $(MODEL_BUILD)/$(1).log; \
	    echo "model: $(1) FAILED (exit $$status)"; exit 1; \
	  fi

endef

# $(1) model, $(2) constant switched to false, $(3) message the checker must give
define model_counterexample
	@echo "model: $(1) with $(2) false"
	@sed 's/^\( *$(2) *:\) *true;/\1 false;/' model/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	@! cmp -s model/$(1).m $(MODEL_BUILD)/$(1)_$(2).m || { echo "model: constant $(2) not found"; exit 1; }
	$(call model_build,$(1)_$(2),$(MODEL_BUILD)/$(1)_$(2).m)
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1 || true; \
	  if grep -q "$(3)" $(MODEL_BUILD)/$(1)_$(2).log; then \
	    echo "model: counterexample found: $(3)"; \
	  else \
	    echo "model: $(1) with $(2) false did not give \"$(3)\""; exit 1; \
	  fi

endef

# Each verifier is rebuilt and run on every call. The runs with a fix switched
# off must give their counterexample, which shows that the check still bites.
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_pass,fabric_port)
	$(call model_pass,classify_drain)
	$(call model_counterexample,fabric_port,QUIET_TIME,tag reissued while a message with it is in the fabric)
	$(call model_counterexample,fabric_port,IDLE_HOLD,START reached a busy tile)
	$(call model_counterexample,classify_drain,PAIR_HOLD,count conserved. even bins)
	$(call model_counterexample,classify_drain,FEEDBACK_AFTER_WRITES,feedback read ahead of the drain write)

# -----------------------------------------------------------------------------
# Reference model and case files
# -----------------------------------------------------------------------------

model-unit:
	cd model && $(PYTHON) -m unittest -q test_jlte_ref

cases: model-unit
	@mkdir -p $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	@for name in $(MODEL_CASES); do \
	  diff -u tests/cases/$$name $(MODEL_BUILD)/cases/$$name || { echo "cases: $$name differs from its generator"; exit 1; }; \
	done
	@echo "cases: $(MODEL_CASES) match model/gen_cases.py"
