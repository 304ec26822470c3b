# pnc metal-only revisions

# Patched copies
# Each revision is a copy of rtl/, tb/ and model/ with its patches applied, so that the frozen
# sources stay as they are and make still rebuilds the base from them.
BUILD ?= build
ECO1_DIR ?= $(BUILD)/eco1
ECO2_DIR ?= $(BUILD)/eco2
ECO1_PATCHES := eco/change1.patch
ECO2_PATCHES := eco/change1.patch eco/change2.patch
ECO1_TESTS := quality
ECO2_TESTS := quality late_phase
ECO_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_FROZEN := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-ci eco-bench-bad

# Copy, patch, synthesize, run the bench and the early checks of one revision
define eco_revision
.PHONY: $(1)-copy $(1)-cases $(1)-synth $(1)-bench $(1)-early

$(1)-copy: $(2)/patched.stamp
$(2)/patched.stamp: $(3) $(ECO_FROZEN) eco/eco.mk
	@echo "pnc: patching a copy of the sources into $(2)"
	rm -rf $(2)/rtl $(2)/tb $(2)/model $(2)/tests
	@mkdir -p $(2)
	cp -r rtl tb model $(2)/
	rm -rf $(2)/model/__pycache__
	for patch in $(3); do patch -p1 --batch --forward -d $(2) < $$$$patch || exit 1; done
	@touch $$@

# vectors of the patched model, written beside the copy
$(1)-cases: $(2)/cases.stamp
$(2)/cases.stamp: $(2)/patched.stamp
	@echo "pnc: writing the $(1) vectors from the patched model"
	python3 $(2)/model/make_cases.py > $(2)/cases.log 2>&1 || { tail -20 $(2)/cases.log; exit 1; }
	@grep "^case .* cycles\|^cases total" $(2)/cases.log
	@touch $$@

$(2)/design.json: $(2)/patched.stamp design.json eco/design.py
	python3 eco/design.py $(2) --tests $(4) > $$@

# the same synthesis as the base, on the patched files
# OUT keeps the netlist, log and stamp of the revision apart from the base's in build/pnc.
$(1)-synth: $(2)/patched.stamp
	$$(MAKE) --no-print-directory synth VARIANT=$(1) OUT=$(2) RTL_FILES="$(addprefix $(2)/,$(ECO_SOURCES))"
	@echo "pnc: $(1) netlist $(2)/1_synth.v"

$(1)-bench: $(2)/design.json $(2)/cases.stamp
	signoff run signoff/pnc_$(1).toml -D patched=$(2) --only lock,design,bench --out $(BUILD)/signoff/$(1)_bench

$(1)-early: $(1)-synth $(2)/design.json
	signoff run signoff/pnc_$(1).toml -D patched=$(2) --early $(2)/1_synth.v --out $(BUILD)/signoff/$(1)_early
endef

$(eval $(call eco_revision,eco1,$(ECO1_DIR),$(ECO1_PATCHES),$(ECO1_TESTS)))
$(eval $(call eco_revision,eco2,$(ECO2_DIR),$(ECO2_PATCHES),$(ECO2_TESTS)))

# Both revisions
eco-ci: eco1-bench eco2-bench eco1-early eco2-early eco-bench-bad
	@echo "pnc: eco-ci passed"

# The new runs on wrong RTL, which must fail: the quality run on the base RTL, and the late-phase
# run on revision 2 with a clear that wins over the set
ECO_BAD_DIR ?= $(BUILD)/eco_bad
eco-bench-bad: $(ECO1_DIR)/cases.stamp $(ECO2_DIR)/cases.stamp
	@rm -rf $(ECO_BAD_DIR)
	@mkdir -p $(ECO_BAD_DIR)/base $(ECO_BAD_DIR)/clear_wins
	python3 eco/design.py $(ECO1_DIR) --rtl . --tests $(ECO1_TESTS) --only quality > $(ECO_BAD_DIR)/base/design.json
	cp -r $(ECO2_DIR)/rtl $(ECO_BAD_DIR)/clear_wins/
	patch -p1 --batch -d $(ECO_BAD_DIR)/clear_wins < tests/cases/late_phase_clear_wins.patch
	python3 eco/design.py $(ECO2_DIR) --rtl $(ECO_BAD_DIR)/clear_wins --tests $(ECO2_TESTS) --only late_phase \
	  > $(ECO_BAD_DIR)/clear_wins/design.json
	@for bad in base clear_wins; do \
	  if signoff run signoff/pnc_eco2.toml -D patched=$(ECO_BAD_DIR)/$$bad --only design,bench \
	      --out $(ECO_BAD_DIR)/signoff_$$bad > $(ECO_BAD_DIR)/$$bad.log 2>&1; then \
	    tail -5 $(ECO_BAD_DIR)/$$bad.log; echo "pnc: the bench passed on $$bad"; exit 1; fi; \
	  grep "fail run/" $(ECO_BAD_DIR)/$$bad.log | cut -c1-220; \
	  grep -q "SIGNOFF FAIL" $(ECO_BAD_DIR)/$$bad.log || { tail -5 $(ECO_BAD_DIR)/$$bad.log; exit 1; }; \
	  echo "pnc: the bench failed on $$bad, as it must"; \
	done
