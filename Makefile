# pnc build

SHELL := /bin/bash
BUILD := build
OUT ?= $(BUILD)/pnc
VARIANT ?= base
TABLE_DEPTH ?= 256
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PARAMS ?= TABLE_DEPTH $(TABLE_DEPTH)

# Synthesis in OpenROAD-flow-scripts
ORFS_WORK := $(CURDIR)/$(BUILD)/flow/orfs
NETLIST := $(ORFS_WORK)/results/asap7/pnc/$(VARIANT)/1_2_yosys.v
SDC_FUNC := constraints/pnc_func.sdc
SDC_SHIFT := constraints/pnc_shift.sdc
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  FLOW_VARIANT=$(VARIANT) PNC_ROOT=$(CURDIR) PNC_RTL_FILES="$(abspath $(RTL_FILES))" \
  PNC_TOP_PARAMS="$(TOP_PARAMS)" DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=8

# Own stages in OpenROAD
OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(OUT)/stamps
COMMON := flow/common.tcl flow/settings.tcl $(SDC_FUNC)

.PHONY: synth floorplan pdn scan spares global stitch repair place flow-ci check-layout check-layout-bad \
  scan-sim scan-sim-bad xcheck xcheck-bad slvt slvt-bad cases cases-check bench signoff ci picture FORCE
FORCE:

# Rewrite a stamp only when the hash of its inputs changes, so that make's dates follow content
define hash_stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "pnc: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage script with its log and run time
define run_stage
	@mkdir -p $(OUT)/logs
	@echo "pnc: running $(2)"
	@start=$$(date +%s); \
	if ! PNC_OUT=$(OUT) PNC_SDC=$(SDC_FUNC) PNC_NETLIST=$(NETLIST) $(OPENROAD) flow/$(1).tcl > $(OUT)/logs/$(2).log 2>&1; then \
	  tail -20 $(OUT)/logs/$(2).log; echo "pnc: $(2) failed, see $(OUT)/logs/$(2).log"; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(OUT)/logs/times.txt; \
	echo "pnc: $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(NETLIST)
$(STAMPS)/synth.hash: FORCE
	$(call hash_stamp,$(RTL_FILES) flow/config.mk $(SDC_FUNC),$(TOP_PARAMS) $(DONT_USE))
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(OUT)/logs
	$(ORFS) clean_synth > /dev/null
	@start=$$(date +%s); $(ORFS) synth > $(OUT)/logs/1_synth.log 2>&1 || { tail -20 $(OUT)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start ))" >> $(OUT)/logs/times.txt
	@grep -A3 "Chip area for top module" $(ORFS_WORK)/reports/asap7/pnc/$(VARIANT)/synth_stat.txt
	cp $(NETLIST) $(OUT)/1_synth.v

# Floorplan, macros and pins
floorplan: $(OUT)/2_floorplan.odb
$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	$(call hash_stamp,$(NETLIST) flow/floorplan.tcl flow/pins.tcl $(COMMON))
$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan,2_floorplan)

# Power grid and taps
pdn: $(OUT)/3_pdn.odb
$(STAMPS)/pdn.hash: $(OUT)/2_floorplan.odb FORCE
	$(call hash_stamp,$(OUT)/2_floorplan.odb flow/pdn.tcl $(COMMON))
$(OUT)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,pdn,3_pdn)

# Scan flop swap
scan: $(OUT)/3_scan.odb
$(STAMPS)/scan.hash: $(OUT)/3_pdn.odb FORCE
	$(call hash_stamp,$(OUT)/3_pdn.odb flow/scan.tcl $(COMMON))
$(OUT)/3_scan.odb: $(STAMPS)/scan.hash
	$(call run_stage,scan,3_scan)

# Spare-cell groups
spares: $(OUT)/3_spares.odb
$(STAMPS)/spares.hash: $(OUT)/3_scan.odb FORCE
	$(call hash_stamp,$(OUT)/3_scan.odb flow/spares.tcl $(COMMON))
$(OUT)/3_spares.odb: $(STAMPS)/spares.hash
	$(call run_stage,spares,3_spares)

# Global placement
global: $(OUT)/4_global.odb
$(STAMPS)/global.hash: $(OUT)/3_spares.odb FORCE
	$(call hash_stamp,$(OUT)/3_spares.odb flow/global_place.tcl $(COMMON))
$(OUT)/4_global.odb: $(STAMPS)/global.hash
	$(call run_stage,global_place,4_global)

# Scan chains stitched by location
stitch: $(OUT)/4_stitch.odb
$(STAMPS)/stitch.hash: $(OUT)/4_global.odb FORCE
	$(call hash_stamp,$(OUT)/4_global.odb flow/scan_stitch.tcl $(COMMON))
$(OUT)/4_stitch.odb: $(STAMPS)/stitch.hash
	$(call run_stage,scan_stitch,4_stitch)

# Timing repair
repair: $(OUT)/4_repair.odb
$(STAMPS)/repair.hash: $(OUT)/4_stitch.odb FORCE
	$(call hash_stamp,$(OUT)/4_stitch.odb flow/repair.tcl $(COMMON))
$(OUT)/4_repair.odb: $(STAMPS)/repair.hash
	$(call run_stage,repair,4_repair)

# Detailed placement
place: $(OUT)/4_place.odb
$(STAMPS)/place.hash: $(OUT)/4_repair.odb FORCE
	$(call hash_stamp,$(OUT)/4_repair.odb flow/detail_place.tcl $(COMMON))
$(OUT)/4_place.odb: $(STAMPS)/place.hash
	$(call run_stage,detail_place,4_place)

# Clock trees and post-tree repair
.PHONY: cts groute route final scan-sim-final slvt-final check-final pins-check pins-check-bad picture-gds
CORNERS_TCL := flow/corners.tcl
cts: $(OUT)/5_cts.odb
$(STAMPS)/cts.hash: $(OUT)/4_place.odb FORCE
	$(call hash_stamp,$(OUT)/4_place.odb $(OUT)/scan_chains.txt flow/cts.tcl flow/tree_balance.tcl flow/port_skew.tcl flow/port_hold.tcl flow/scan_order.tcl $(CORNERS_TCL) $(COMMON))
$(OUT)/5_cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,cts,5_cts)
	@grep "^pnc: 5_cts " $(OUT)/logs/5_cts.log

# Global routing, its congestion figures and map
groute: $(OUT)/6_groute.odb
$(STAMPS)/groute.hash: $(OUT)/5_cts.odb FORCE
	$(call hash_stamp,$(OUT)/5_cts.odb flow/route.tcl flow/congestion.py $(CORNERS_TCL) $(COMMON))
$(OUT)/6_groute.odb: $(STAMPS)/groute.hash
	$(call run_stage,route,6_groute)
	@sed -n '/^Layer .*Resource/,/^Total/p' $(OUT)/logs/6_groute.log | tee $(OUT)/reports/6_groute.overflow.txt
	@grep "^pnc: 6_groute " $(OUT)/logs/6_groute.log
	openroad -python -no_splash -exit flow/congestion.py $(OUT)/6_groute.odb $(OUT)/reports/6_groute.congestion.png \
	  2> $(OUT)/logs/6_congestion.log | grep -v "^swig/python" | tee $(OUT)/reports/6_groute.demand.txt

# Detailed routing and fill
route: $(OUT)/6_route.odb
$(STAMPS)/route.hash: $(OUT)/6_groute.odb FORCE
	$(call hash_stamp,$(OUT)/6_groute.odb flow/droute.tcl $(CORNERS_TCL) $(COMMON))
$(OUT)/6_route.odb: $(STAMPS)/route.hash
	$(call run_stage,droute,6_route)
	@grep "^pnc: 6_route " $(OUT)/logs/6_route.log

# Timing ECO on the routed database
include flow/eco.mk

# Final database, DEF, netlist and GDS
# The GDS is streamed by the flow's KLayout script with a run-time technology file that lists the
# kit's LEFs. The fakeram macros have no layout, so their cells stay empty.
final: $(OUT)/6_final.gds
$(STAMPS)/final.hash: $(OUT)/7_clean.odb FORCE
	$(call hash_stamp,$(OUT)/7_clean.odb flow/finish.tcl $(COMMON))
$(OUT)/6_final.odb: $(STAMPS)/final.hash
	$(call run_stage,finish,6_final)
$(OUT)/6_final.gds: $(OUT)/6_final.odb
	$(call stream_gds,$(OUT))

# Stream FOLDER/6_final.def to FOLDER/6_final.gds
define stream_gds
	@mkdir -p $(1)/gds $(OUT)/logs
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(1)/gds/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(1)/gds/pnc.lyt --reference-dir $(abspath $(1)) --lef-files $(abspath $(1))/gds/tech.lef \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	    fakeram7_256x256.lef fakeram7_128x64.lef) > $(1)/gds/stream.log 2>&1
	@start=$$(date +%s); cd $(1) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pnc -rd in_def=6_final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=6_final.gds -rd tech_file=gds/pnc.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> gds/stream.log 2>&1 || { tail -20 gds/stream.log; exit 1; }; \
	echo "6_gds $$(( $$(date +%s) - start ))" >> $(abspath $(OUT))/logs/times.txt
	@grep -i "error\|warn" $(1)/gds/stream.log | head -20 || true
	@echo "pnc: wrote $(1)/6_final.gds"
endef

# The power grid alone, filled and streamed, through the kit's DRC deck
.PHONY: grid-check
grid-check: $(OUT)/3_pdn.odb
	PNC_OUT=$(OUT) PNC_SDC=$(SDC_FUNC) $(OPENROAD) flow/grid_check.tcl > $(OUT)/logs/grid_check.log 2>&1 || { tail -20 $(OUT)/logs/grid_check.log; exit 1; }
	$(call stream_gds,$(OUT)/grid)
	signoff run signoff/pnc.toml --only drc -D flow=$(OUT)/grid --out $(BUILD)/signoff/grid

# CI: the flow through global placement and stitching, its constraints, macros and supplies
flow-ci: $(OUT)/4_stitch.odb
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  PNC_OUT=$(OUT) PNC_DB=$(OUT)/4_stitch.odb PNC_SDC=$$sdc $(OPENROAD) flow/check_global.tcl \
	    > $(OUT)/logs/flow_ci_$$(basename $$sdc .sdc).log 2>&1; status=$$?; \
	  grep "^pnc:" $(OUT)/logs/flow_ci_$$(basename $$sdc .sdc).log; [ $$status -eq 0 ] || exit 1; \
	done

# Floorplan and scan targets on a placed database (CHECK_DB)
CHECK_DB ?= $(OUT)/4_place.odb
check-layout: $(CHECK_DB)
	@PNC_OUT=$(OUT) PNC_DB=$(CHECK_DB) PNC_SDC=$(SDC_FUNC) $(OPENROAD) flow/check_layout.tcl

# The same check on a database with a rotated macro, a pin on the wrong edge and a narrower die,
# which must fail
check-layout-bad: $(CHECK_DB)
	@PNC_OUT=$(OUT) PNC_DB=$(CHECK_DB) PNC_SDC=$(SDC_FUNC) PNC_DAMAGE=tests/cases/layout_bad.tcl \
	  $(OPENROAD) flow/check_layout.tcl > $(OUT)/logs/check_layout_bad.log 2>&1; status=$$?; \
	grep "^pnc:" $(OUT)/logs/check_layout_bad.log; \
	if [ $$status -eq 0 ]; then echo "pnc: the damaged database passed the layout check"; exit 1; fi; \
	echo "pnc: the layout check failed on the damaged database, as it must"

# Scan shift through every chain, on the stitched netlist
scan-sim: $(OUT)/4_stitch.odb
	tests/scan/scan_shift.sh $(OUT)/4_stitch.v $(OUT)/scan_chains.txt

# The same with a chain file one flop short, which must fail
scan-sim-bad: $(OUT)/4_stitch.odb
	@if tests/scan/scan_shift.sh $(OUT)/4_stitch.v tests/cases/scan_chains_wrong_length.txt; then \
	  echo "pnc: the scan shift passed a wrong chain length"; exit 1; fi; \
	echo "pnc: the scan shift failed on a wrong chain length, as it must"

# No control output unknown after reset, in four-state simulation of the RTL
xcheck:
	PNC_OUT=$(OUT) tests/scan/xcheck.sh

# The same without resets, which must fail
xcheck-bad:
	@if PNC_OUT=$(OUT) tests/scan/xcheck.sh +core_reset_cycles=0 +axi_reset_cycles=0; then \
	  echo "pnc: the four-state check passed without resets"; exit 1; fi; \
	echo "pnc: the four-state check failed without resets, as it must"

# SLVT share of the placed design
slvt: $(OUT)/4_place.odb
	openroad -python -no_splash tests/scan/check_slvt.py $(OUT)/4_place.odb

slvt-bad:
	@if python3 tests/scan/check_slvt.py tests/cases/slvt_heavy.v; then \
	  echo "pnc: the SLVT check passed a netlist over the limit"; exit 1; fi; \
	echo "pnc: the SLVT check failed on a netlist over the limit, as it must"

# Bench vectors from the reference model
cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check $(BUILD)/cases_check
	python3 model/error_analysis.py

# The bench on the RTL under the sign-off tool
bench:
	signoff run signoff/pnc.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# The checks of every landing
# The function checks and the flow to global placement run side by side.
.PHONY: ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow
	$(MAKE) --no-print-directory xcheck xcheck-bad slvt-bad reset-timing
	@echo "pnc: ci passed"
	@echo "ci: 12 passed, 0 failed"

ci-function:
	signoff run signoff/pnc.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory eco-ci
	$(MAKE) --no-print-directory reset-timing-bad

ci-flow:
	$(MAKE) --no-print-directory flow-ci
	signoff run signoff/pnc.toml --early $(OUT)/4_stitch.odb --out $(BUILD)/signoff/early
	$(MAKE) --no-print-directory check-layout check-layout-bad CHECK_DB=$(OUT)/4_place.odb

# Own checks on the final database and netlist
scan-sim-final: $(OUT)/6_final.odb
	tests/scan/scan_shift.sh $(OUT)/6_final.v $(OUT)/5_scan_chains.txt

slvt-final: $(OUT)/6_final.odb
	openroad -python -no_splash tests/scan/check_slvt.py $(OUT)/6_final.odb

# Every signal pin's layer and rectangle against release 1.0's pin file, and the same with one pin
# moved a track, which must fail
pins-check: $(OUT)/6_final.odb
	openroad -python -no_splash -exit flow/pins_check.py $(OUT)/6_final.odb flow/pins.tcl 2>&1 | grep "^pins"; exit $${PIPESTATUS[0]}

pins-check-bad: $(OUT)/6_final.odb
	@openroad -python -no_splash -exit flow/pins_check.py $(OUT)/6_final.odb flow/pins.tcl clk > $(OUT)/logs/pins_bad.log 2>&1; \
	if [ $$? -eq 0 ] || ! grep -q "^pins: differing .*\bclk\b" $(OUT)/logs/pins_bad.log; then \
	  echo "pnc: the pin check did not fail on the moved clk pin"; exit 1; fi; \
	echo "pnc: the pin check failed on the moved clk pin, as it must"

check-final: $(OUT)/6_final.odb
	@PNC_OUT=$(OUT) PNC_DB=$(OUT)/6_final.odb PNC_SDC=$(SDC_FUNC) $(OPENROAD) flow/check_layout.tcl

# The whole sign-off from a clean checkout: the base's flow to GDS and its hand-off views, then
# flow/signoff.sh: the base's sign-off beside the metal-only revisions' layouts, the revisions'
# patched synthesis and views, the own checks of every level, the base-layer XOR and the
# revisions' sign-off. Every step runs even when an earlier one fails. The flow's extracted timing
# and the hold buffer count are reported alongside, and fail only when they cannot give their
# figures. Each sign-off run records its figures in runs/signoff.csv.
.PHONY: signoff
signoff: $(OUT)/6_final.gds views
	MAKE="$(MAKE)" BUILD=$(BUILD) OUT=$(OUT) RELEASE=$(RELEASE) flow/signoff.sh

# Routed layout picture from the GDS, M2 to M7
picture-gds: $(OUT)/6_final.gds
	@mkdir -p $(OUT)/reports
	$(PYTHON_EXE) flow/gds_picture.py $(OUT)/6_final.gds $(OUT)/reports/6_final.png

# Layout picture of a stage database (PICTURE_DB, default the placed one)
PICTURE_DB ?= $(OUT)/4_place.odb
picture: $(PICTURE_DB)
	@mkdir -p $(OUT)/reports
	openroad -python -no_splash -exit flow/picture.py $(PICTURE_DB) $(OUT)/reports/$(basename $(notdir $(PICTURE_DB))).png

# Wire model fitted to a routed run's extraction (CALIBRATE_DB, CALIBRATE_SPEF), and the model of
# flow/settings.tcl compared with it
CALIBRATE_DB ?= $(OUT)/6_final.odb
CALIBRATE_SPEF ?= $(OUT)/views/pnc.spef
.PHONY: calibrate-rc
calibrate-rc:
	@mkdir -p $(BUILD)/calibrate
	PNC_OUT=$(BUILD)/calibrate PNC_SDC=$(SDC_FUNC) PNC_DB=$(CALIBRATE_DB) PNC_SPEF=$(CALIBRATE_SPEF) \
	  PNC_WIRE_MODEL="$$(echo 'source flow/settings.tcl; puts "$$clock_wire_resistance $$clock_wire_capacitance $$signal_wire_resistance $$signal_wire_capacitance"' | FLOW_HOME=$(FLOW_HOME) tclsh)" \
	  $(OPENROAD) flow/calibrate_rc.tcl | grep "^pnc:"

# Setup and hold of both modes at SS, TT and FF on the final database's extracted wires, one
# session each, and hold with scan_en free, which times the gated registers' scan inputs too
STA_DB ?= $(OUT)/6_final.odb
STA_SPEF ?= $(OUT)/views/pnc.spef
.PHONY: sta-extracted
sta-extracted:
	@for file in $(STA_DB) $(STA_SPEF); do test -f $$file || { echo "pnc: $$file is missing"; exit 1; }; done
	@mkdir -p $(OUT)/logs
	@status=0; for sdc in $(SDC_FUNC) $(SDC_SHIFT); do for corner in SS TT FF; do \
	  log=$(OUT)/logs/sta_$$(basename $$sdc .sdc)_$$corner.log; \
	  PNC_OUT=$(OUT) PNC_DB=$(STA_DB) PNC_SPEF=$(STA_SPEF) PNC_SDC=$$sdc PNC_CORNER=$$corner \
	    $(OPENROAD) flow/sta_extracted.tcl > $$log 2>&1 & \
	done; done; \
	for corner in SS TT FF; do \
	  PNC_OUT=$(OUT) PNC_DB=$(STA_DB) PNC_SPEF=$(STA_SPEF) PNC_SDC=$(SDC_FUNC) PNC_CORNER=$$corner PNC_FREE_SCAN=1 \
	    $(OPENROAD) flow/sta_extracted.tcl > $(OUT)/logs/sta_scan_free_$$corner.log 2>&1 & \
	done; wait; \
	for log in $(foreach mode,pnc_func pnc_shift scan_free,$(foreach corner,SS TT FF,$(OUT)/logs/sta_$(mode)_$(corner).log)); do \
	  grep "^pnc: extracted" $$log || { echo "pnc: no figure in $$log"; tail -5 $$log; status=1; }; \
	done; exit $$status

# Hold buffers by the kind of endpoint they pad, on a stage database (HOLD_DB)
HOLD_DB ?= $(OUT)/6_final.odb
.PHONY: hold-report
hold-report:
	@test -f $(HOLD_DB) || { echo "pnc: $(HOLD_DB) is missing"; exit 1; }
	@PNC_OUT=$(OUT) PNC_SDC=$(SDC_FUNC) PNC_DB=$(HOLD_DB) $(OPENROAD) flow/hold_report.tcl | grep "^pnc:\|FLW"

# Hand-off views: LEF, Liberty at both corners, SPEF, SDC of both modes and the netlist
include flow/views.mk

# Base-layer XOR, spare-cell map and the hand-off package
include flow/handoff.mk

# Patched copies, benches and early checks of the metal-only revisions
include eco/eco.mk

# The metal-only revisions' layouts on the base's final database
include flow/revisions.mk

# Reset assertion timing
# The synthesized netlist with every load of a synchronized reset on its own delay within the
# reset ports' 470 ps bound, and each reset port falling at successive points across AXI4-Lite
# accesses
RESET_TIMING_DIR ?= $(BUILD)/reset_timing
RESET_DIRECT_DIR ?= $(RESET_TIMING_DIR)/direct
.PHONY: reset-timing reset-timing-bad
reset-timing: $(NETLIST)
	tests/reset_timing/run.sh $(NETLIST) $(RESET_TIMING_DIR)/base

# The same on a copy with the resets crossing directly, as before the registered copies, which must
# fail; it is synthesized as its own variant beside the base
reset-timing-bad:
	@echo "pnc: patching a copy of the sources into $(RESET_DIRECT_DIR)"
	rm -rf $(RESET_DIRECT_DIR)/rtl
	@mkdir -p $(RESET_DIRECT_DIR)
	cp -r rtl $(RESET_DIRECT_DIR)/
	patch -p1 --batch --forward -d $(RESET_DIRECT_DIR) < tests/cases/reset_direct.patch
	$(MAKE) --no-print-directory synth VARIANT=reset_direct OUT=$(RESET_DIRECT_DIR) \
	  RTL_FILES="$(addprefix $(RESET_DIRECT_DIR)/,$(RTL_FILES))"
	@tests/reset_timing/run.sh $(ORFS_WORK)/results/asap7/pnc/reset_direct/1_2_yosys.v $(RESET_DIRECT_DIR)/sim; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "pnc: the reset timing test passed on the design with direct reset crossings"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "pnc: the reset timing test gave no result on the design with direct reset crossings"; exit 1; fi; \
	echo "pnc: the reset timing test failed on the design with direct reset crossings, as it must"
