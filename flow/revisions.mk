# pnc metal-only revisions on the base's final database

.PHONY: eco1-rewire eco1-layout eco1-scan eco1-trial eco2-rewire eco2-layout eco2-scan eco2-trial
REVISION_BASE := $(OUT)
REVISION_CHAINS ?= $(REVISION_BASE)/5_scan_chains.txt
ECO1_FLOW ?= $(BUILD)/pnc_eco1
ECO2_FLOW ?= $(BUILD)/pnc_eco2
REVISION_TCL := flow/eco1.tcl flow/eco_common.tcl $(CORNERS_TCL) $(COMMON)
# Routing threads of a revision, pinned so that a run repeats exactly. A detailed route of the whole
# block takes about 15 GB, so make signoff routes the revisions one after the other beside the
# base's sign-off.
REVISION_THREADS := 8
TRIAL_DB ?= $(REVISION_BASE)/6_groute.odb

# Run a revision script for one step with its log and run time
define run_revision
	@mkdir -p $(2)/logs
	@echo "pnc: running $(1) $(3)"
	@start=$$(date +%s); \
	if ! PNC_OUT=$(2) PNC_BASE=$(REVISION_BASE) PNC_SDC=$(SDC_FUNC) PNC_THREADS=$(REVISION_THREADS) $(4) \
	  $(OPENROAD) flow/$(1).tcl > $(2)/logs/$(3).log 2>&1; then \
	  tail -20 $(2)/logs/$(3).log; echo "pnc: $(1) $(3) failed, see $(2)/logs/$(3).log"; exit 1; fi; \
	echo "$(3) $$(( $$(date +%s) - start ))" >> $(2)/logs/times.txt; \
	echo "pnc: $(1) $(3) done in $$(( $$(date +%s) - start )) s"
endef

# Parasitics, rewired netlist, routed layout and scan shift of one revision
# The base is read through hashes of its files, so that a revision never starts a base stage.
define metal_revision
$(2)/stamps/base.hash: FORCE
	@mkdir -p $$(dir $$@)
	$$(call hash_stamp,$(REVISION_BASE)/6_final.odb flow/eco_common.tcl $(CORNERS_TCL) $(COMMON),$(1))
$(2)/base.spef: $(2)/stamps/base.hash
	$$(call run_revision,$(1),$(2),base_rc,PNC_ECO_STEP=extract)

$(1)-rewire: $(2)/base.spef
	$$(call run_revision,$(1),$(2),6_rewire,PNC_ECO_STEP=netlist)
	@grep "^pnc: .*spare cells\|^pnc: change" $(2)/logs/6_rewire.log

$(2)/stamps/revision.hash: FORCE
	@mkdir -p $$(dir $$@)
	$$(call hash_stamp,$(REVISION_BASE)/6_final.odb flow/$(1).tcl $(REVISION_TCL),$(1))
$(2)/6_final.odb: $(2)/base.spef $(2)/stamps/revision.hash
	$$(call run_revision,$(1),$(2),6_final,)
	@grep "^pnc: $(3) .* spare cells, \|^pnc: change" $(2)/logs/6_final.log

# The GDS step logs its time beside the revision, not the base
$(2)/6_final.gds: OUT := $(2)
$(2)/6_final.gds: $(2)/6_final.odb
	$$(call stream_gds,$(2))
$(1)-layout: $(2)/6_final.gds

# A trial of the mapping on a placed or routed database of the base (TRIAL_DB), with placement
# parasitics, in a folder of its own; sign-off's equiv check can judge its database
$(1)-trial:
	$$(call run_revision,$(1),$(2)_trial,6_trial,PNC_ECO_STEP=trial PNC_TRIAL_DB=$$(TRIAL_DB))
	@grep "^pnc: $(3) .*spare cells\|^pnc: $(3) slow setup\|^pnc: change" $(2)_trial/logs/6_trial.log

$(1)-scan: $(2)/6_final.odb
	tests/scan/scan_shift.sh $(2)/6_final.v $(REVISION_CHAINS)
endef

$(eval $(call metal_revision,eco1,$(ECO1_FLOW),pnc_eco1))
$(eval $(call metal_revision,eco2,$(ECO2_FLOW),pnc_eco2))
