# ECO source and function checks

# The ECO's design files and its patched benches name build/eco/src, so the
# copy lies there whatever BUILD is.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v tests/cases/*/*.hex)) \
  $(sort $(wildcard model/*.py)) $(ECO_PATCHES) flow/eco.mk
ECO_JOBS ?= 6

.PHONY: eco-src ci-eco

eco-src: $(ECO_DIR)/src.done

# Patched copy of the frozen design
$(ECO_DIR)/stamps/src: $(ECO_INPUTS) FORCE
	+@$(call stage_stamp,PYTHON)

$(ECO_DIR)/src.done: $(ECO_DIR)/stamps/src
	@echo "eco: copying rtl, tb and tests/cases to $(ECO_SRC)"
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
# Replace every case with its four-class form, then check and decode it
	@echo "eco: writing the four-class cases, log in $(ECO_DIR)/cases.log"
	$(PYTHON) model/menard_model.py cases --prev-classes 4 --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@grep "previous counts of 2, 3 and above 3" $(ECO_DIR)/cases.log
	@echo "eco: checking the four-class cases against the model, log in $(ECO_DIR)/check.log"
	$(PYTHON) model/menard_model.py check --prev-classes 4 --cases $(ECO_SRC)/tests/cases > $(ECO_DIR)/check.log 2>&1 \
	  || { grep FAIL $(ECO_DIR)/check.log; exit 1; }
	touch $@

# Function checks of the ECO'd lane and top, for CI
ci-eco: eco-src
	$(SIGNOFF) run signoff/menard_lane_eco.toml --only lock,design,bench,mutants,coverage -j $(ECO_JOBS) --out $(BUILD)/signoff/ci-lane-eco
	$(SIGNOFF) run signoff/menard_top_eco.toml --only lock,design,bench,mutants,coverage -j $(ECO_JOBS) --out $(BUILD)/signoff/ci-top-eco
