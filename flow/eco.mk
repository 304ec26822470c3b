# pnc timing ECO on the routed database

.PHONY: eco
ECO_TCL := flow/eco.tcl flow/eco_common.tcl flow/port_skew.tcl flow/port_hold.tcl flow/tree_balance.tcl $(CORNERS_TCL) $(COMMON)
ECO_THREADS ?=
eco: $(OUT)/7_eco.odb

# Run flow/eco.tcl for one step with its log and run time
define run_eco
	@mkdir -p $(OUT)/logs
	@echo "pnc: running $(1)"
	@start=$$(date +%s); \
	if ! PNC_OUT=$(OUT) PNC_SDC=$(SDC_FUNC) $(if $(ECO_THREADS),PNC_THREADS=$(ECO_THREADS)) $(2) \
	  $(OPENROAD) flow/eco.tcl > $(OUT)/logs/$(1).log 2>&1; then \
	  tail -20 $(OUT)/logs/$(1).log; echo "pnc: $(1) failed, see $(OUT)/logs/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(OUT)/logs/times.txt; \
	echo "pnc: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Parasitics of the routed database
# They are extracted in a session that does not save the database, because extraction rewrites
# the wires that it reads.
$(STAMPS)/route_rc.hash: $(OUT)/6_route.odb FORCE
	$(call hash_stamp,$(OUT)/6_route.odb $(ECO_TCL))
$(OUT)/6_route_rc.spef: $(STAMPS)/route_rc.hash
	$(call run_eco,6_route_rc,PNC_ECO_STEP=extract)

# Trim the aclk delay chain, repair on the extracted wires, and route the changes
$(STAMPS)/eco.hash: $(OUT)/6_route.odb $(OUT)/6_route_rc.spef FORCE
	$(call hash_stamp,$(OUT)/6_route.odb $(OUT)/6_route_rc.spef $(ECO_TCL))
$(OUT)/7_eco.odb: $(STAMPS)/eco.hash
	$(call run_eco,7_eco,)
	@grep "^pnc: 7_eco" $(OUT)/logs/7_eco.log


# A second round on the first round's wires
# The first round repairs the nets that it changes on placement estimates. A second round balances
# the port registers again and repairs on the first round's extracted wires.
.PHONY: eco2
eco2: $(OUT)/7_eco2.odb
$(STAMPS)/eco2.hash: $(OUT)/7_eco.odb FORCE
	$(call hash_stamp,$(OUT)/7_eco.odb $(OUT)/7_eco.spef $(ECO_TCL))
$(OUT)/7_eco2.odb: $(STAMPS)/eco2.hash
	$(call run_eco,7_eco2,PNC_ECO_ROUND=7_eco2 PNC_ECO_INPUT=7_eco)
	@grep "^pnc: 7_eco2" $(OUT)/logs/7_eco2.log

# Routing clean-up: the nets of the second round's router report are rerouted
.PHONY: route-clean
route-clean: $(OUT)/7_clean.odb
$(STAMPS)/clean.hash: $(OUT)/7_eco2.odb FORCE
	$(call hash_stamp,$(OUT)/7_eco2.odb $(OUT)/7_eco2.spef $(OUT)/reports/7_eco2.drc.rpt flow/route_clean.tcl flow/eco_common.tcl $(CORNERS_TCL) $(COMMON))
$(OUT)/7_clean.odb: $(STAMPS)/clean.hash
	@mkdir -p $(OUT)/logs
	@echo "pnc: running 7_clean"
	@start=$$(date +%s); \
	if ! PNC_OUT=$(OUT) PNC_SDC=$(SDC_FUNC) $(if $(ECO_THREADS),PNC_THREADS=$(ECO_THREADS)) \
	  $(OPENROAD) flow/route_clean.tcl > $(OUT)/logs/7_clean.log 2>&1; then \
	  tail -20 $(OUT)/logs/7_clean.log; echo "pnc: 7_clean failed, see $(OUT)/logs/7_clean.log"; exit 1; fi; \
	echo "7_clean $$(( $$(date +%s) - start ))" >> $(OUT)/logs/times.txt; \
	echo "pnc: 7_clean done in $$(( $$(date +%s) - start )) s"
	@grep "^pnc: 7_clean" $(OUT)/logs/7_clean.log
