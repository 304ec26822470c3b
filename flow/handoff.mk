# pnc hand-off package

BASE_DIR ?= $(BUILD)/pnc
BASE_GDS := $(BASE_DIR)/6_final.gds
REVISIONS ?= pnc_eco1 pnc_eco2
HANDOFF_DIR ?= $(BUILD)/handoff
XOR_DIR ?= $(BUILD)/xor
BAD_DIR ?= $(BUILD)/handoff_bad
XOR_THREADS ?= 2
GDS_XOR := $(PYTHON_EXE) flow/gds_xor.py --threads $(XOR_THREADS)
SPARE_MAP_PY := openroad -python -no_splash -exit flow/spare_map.py

.PHONY: xor xor-bad spare-map spare-map-bad handoff

# Base layers of one revision against the base
REVISION ?= pnc_eco1
REVISION_GDS ?= $(BUILD)/$(REVISION)/6_final.gds
xor:
	@mkdir -p $(XOR_DIR)
	@start=$$(date +%s); $(GDS_XOR) $(BASE_GDS) $(REVISION_GDS) $(XOR_DIR)/$(REVISION).txt; status=$$?; \
	echo "pnc: xor of $(REVISION) done in $$(( $$(date +%s) - start )) s"; exit $$status

# The same on a copy of the base with one active shape moved, which must fail on ACTIVE
xor-bad:
	@mkdir -p $(BAD_DIR)
	$(PYTHON_EXE) tests/cases/gds_move_active.py $(BASE_GDS) $(BAD_DIR)/moved_active.gds
	@start=$$(date +%s); $(GDS_XOR) $(BASE_GDS) $(BAD_DIR)/moved_active.gds $(BAD_DIR)/moved_active.txt; status=$$?; \
	echo "pnc: xor of the damaged copy done in $$(( $$(date +%s) - start )) s"; rm -f $(BAD_DIR)/moved_active.gds; \
	if [ $$status -eq 0 ]; then echo "pnc: the XOR passed a GDS with a moved active shape"; exit 1; fi; \
	if ! grep -q "^difference: ACTIVE 11/0 has [1-9]" $(BAD_DIR)/moved_active.txt; then \
	  echo "pnc: the XOR failed, but not on ACTIVE, see $(BAD_DIR)/moved_active.txt"; exit 1; fi; \
	echo "pnc: the XOR failed on a moved active shape, as it must"

# Spare-cell map of the base, with the revisions named in SPARE_REVISIONS
SPARE_MAP ?= doc/spare_map.rst
SPARE_REVISIONS ?=
spare-map:
	$(SPARE_MAP_PY) --command "make spare-map$(if $(SPARE_REVISIONS), SPARE_REVISIONS='$(SPARE_REVISIONS)')" \
	  $(BASE_DIR)/6_final.odb $(SPARE_MAP) \
	  $(foreach revision,$(SPARE_REVISIONS),--revision $(revision)=$(BUILD)/$(revision)/6_final.odb)

# The map of a revision that wires three spares of spare_05, which must show exactly those, and of
# one with a spare gate moved, which must fail on that gate
spare-map-bad:
	@mkdir -p $(BAD_DIR)
	openroad -python -no_splash -exit tests/cases/spare_eco.py $(BASE_DIR)/6_final.odb $(BAD_DIR)/wired_spare.odb use
	@$(SPARE_MAP_PY) $(BASE_DIR)/6_final.odb $(BAD_DIR)/wired_spare.rst --revision wired=$(BAD_DIR)/wired_spare.odb \
	  > $(BAD_DIR)/wired_spare.log 2>&1; status=$$?; \
	grep "^spare_map:" $(BAD_DIR)/wired_spare.log; rm -f $(BAD_DIR)/wired_spare.odb; \
	if [ $$status -ne 0 ] || ! grep -q "wired uses 3 spare cells in 1 group" $(BAD_DIR)/wired_spare.log || \
	  ! grep -q "0 NAND2x1 (A Y), 12 INVx1 (A), 17 SDFHx1 (D)" $(BAD_DIR)/wired_spare.rst; then \
	  echo "pnc: the spare map did not show the wired spares, see $(BAD_DIR)/wired_spare.rst"; exit 1; fi; \
	echo "pnc: the spare map showed the three wired spares of spare_05"
	openroad -python -no_splash -exit tests/cases/spare_eco.py $(BASE_DIR)/6_final.odb $(BAD_DIR)/moved_spare.odb move
	@$(SPARE_MAP_PY) $(BASE_DIR)/6_final.odb $(BAD_DIR)/moved_spare.rst --revision moved=$(BAD_DIR)/moved_spare.odb \
	  > $(BAD_DIR)/moved_spare.log 2>&1; status=$$?; \
	grep "^spare_map:" $(BAD_DIR)/moved_spare.log; rm -f $(BAD_DIR)/moved_spare.odb; \
	if [ $$status -eq 0 ]; then echo "pnc: the spare map passed a revision with a moved spare gate"; exit 1; fi; \
	if ! grep -q "FAIL, moved has spare_10_3 changed" $(BAD_DIR)/moved_spare.log; then \
	  echo "pnc: the spare map failed, but not on the moved gate, see $(BAD_DIR)/moved_spare.log"; exit 1; fi; \
	echo "pnc: the spare map failed on a moved spare gate, as it must"

# Hand-off package of the base and every revision in REVISIONS
# The views are made by views.mk in each folder. Its final database is taken as it stands (-o),
# because the Makefile's rule for it would rebuild a revision through the base flow's stages.
VIEW_FILES := pnc.lef pnc.v pnc.spef pnc_slow.lib pnc_fast.lib pnc_func.sdc pnc_shift.sdc
HANDOFF_SOURCES := $(BASE_DIR) $(addprefix $(BUILD)/,$(REVISIONS))
HANDOFF_PART := $(HANDOFF_DIR).part
handoff:
	@missing=""; for dir in $(HANDOFF_SOURCES); do for file in 6_final.odb 6_final.gds; do \
	  [ -f $$dir/$$file ] || missing="$$missing $$dir/$$file"; done; done; \
	if [ -n "$$missing" ]; then echo "pnc: hand-off inputs missing:$$missing"; exit 1; fi
	@rm -rf $(HANDOFF_PART); mkdir -p $(HANDOFF_PART) $(XOR_DIR)

# Views of each database
	@for dir in $(HANDOFF_SOURCES); do \
	  echo "pnc: views of $$dir"; $(MAKE) --no-print-directory views OUT=$$dir -o $$dir/6_final.odb || exit 1; \
	done

# Base-layer XOR of each revision
	@for revision in $(REVISIONS); do \
	  start=$$(date +%s); $(GDS_XOR) $(BASE_GDS) $(BUILD)/$$revision/6_final.gds $(XOR_DIR)/$$revision.txt || exit 1; \
	  echo "pnc: xor of $$revision done in $$(( $$(date +%s) - start )) s"; \
	done

# Spare-cell map with every revision
	$(SPARE_MAP_PY) --command "make handoff" $(BASE_DIR)/6_final.odb $(HANDOFF_PART)/spare_map.rst \
	  $(foreach revision,$(REVISIONS),--revision $(revision)=$(BUILD)/$(revision)/6_final.odb)

# Copy the databases, GDS, views and XOR reports
	@for dir in $(HANDOFF_SOURCES); do \
	  name=$$(basename $$dir); mkdir -p $(HANDOFF_PART)/$$name/views; \
	  cp $$dir/6_final.odb $$dir/6_final.gds $(HANDOFF_PART)/$$name/ || exit 1; \
	  for view in $(VIEW_FILES); do cp $$dir/views/$$view $(HANDOFF_PART)/$$name/views/ || exit 1; done; \
	done
	@for revision in $(REVISIONS); do cp $(XOR_DIR)/$$revision.txt $(HANDOFF_PART)/$$revision/xor.txt || exit 1; done

# Write the manifest and put the package in place
	@cd $(HANDOFF_PART) && find . -type f ! -name manifest.sha256 | sed 's|^\./||' | sort | xargs sha256sum > manifest.sha256
	@rm -rf $(HANDOFF_DIR); mv $(HANDOFF_PART) $(HANDOFF_DIR)
	@echo "pnc: wrote $(HANDOFF_DIR), $$(wc -l < $(HANDOFF_DIR)/manifest.sha256) files in manifest.sha256"
