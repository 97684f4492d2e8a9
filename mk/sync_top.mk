# included by the main Makefile: include mk/sync_top.mk

SYNC_TOP_CONFIG := $(CURDIR)/flow/sync_top/config.mk
SYNC_TOP_WORK ?= $(CURDIR)/build/sync_top
SYNC_TOP_VARIANT ?= base
SYNC_TOP_RESULTS = $(SYNC_TOP_WORK)/results/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT)
SYNC_TOP_FLOORPLAN ?= $(SYNC_TOP_WORK)/floorplan
PSS_SEARCH_VIEWS ?= $(CURDIR)/build/pss_search/results/ihp-sg13g2/pss_search/base
OPENROAD_PYTHON = openroad -python -no_splash -no_init -exit

# Yosys's ABC hangs where TMPDIR is long.
SYNC_TOP_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(SYNC_TOP_CONFIG) WORK_HOME=$(SYNC_TOP_WORK) FLOW_VARIANT=$(SYNC_TOP_VARIANT) \
    PSS_SEARCH_VIEWS=$(PSS_SEARCH_VIEWS) SYNC_TOP_FLOORPLAN=$(SYNC_TOP_FLOORPLAN) \
    $(if $(SYNC_TOP_RTL),SYNC_TOP_RTL="$(SYNC_TOP_RTL)")

.PHONY: sync_top-floorplan sync_top-synth sync_top-place sync_top-outline sync_top-clean \
    check-floorplan check-floorplan-selftest

sync_top-floorplan:
	python3 flow/floorplan/floorplan.py --partition-lef $(PSS_SEARCH_VIEWS)/pss_search.lef --out $(SYNC_TOP_FLOORPLAN)

sync_top-synth:
	$(SYNC_TOP_ORFS) synth

sync_top-place: sync_top-synth sync_top-floorplan
	$(SYNC_TOP_ORFS) place

# reads the cell area from the floorplan stage, so run it after sync_top-place
sync_top-outline:
	python3 flow/floorplan/outline.py --partition-lef $(PSS_SEARCH_VIEWS)/pss_search.lef \
	    --floorplan-log $(SYNC_TOP_WORK)/logs/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT)/2_1_floorplan.log

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(SYNC_TOP_RESULTS)/3_place.odb \
	    --partition-odb $(PSS_SEARCH_VIEWS)/3_place.odb \
	    --config flow/sync_top/config.mk --partition-config flow/pss_search/config.mk

# The bad floorplan must fail the check, and the good one beside it must pass, so that a check that
# cannot run is not taken for a catch.
SELFTEST = $(SYNC_TOP_WORK)/selftest
CASES_DIR = tests/cases/floorplan
check-floorplan-selftest:
	python3 flow/floorplan/floorplan.py --partition-lef $(CASES_DIR)/pss_search.lef --out $(SELFTEST)/floorplan
	CASES=$(SELFTEST) CASE=partition openroad -no_splash -no_init -exit $(CASES_DIR)/make_cases.tcl
	CASES=$(SELFTEST) CASE=top openroad -no_splash -no_init -exit $(CASES_DIR)/make_cases.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(SELFTEST)/good.odb --partition-odb $(SELFTEST)/partition.odb \
	    --config $(CASES_DIR)/good.mk --partition-config $(CASES_DIR)/partition.mk
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(SELFTEST)/bad.odb --partition-odb $(SELFTEST)/partition.odb \
	    --config $(CASES_DIR)/bad.mk --partition-config $(CASES_DIR)/partition.mk >$(SELFTEST)/bad.log 2>&1; then \
	    echo "check-floorplan-selftest: the bad floorplan passed"; exit 1; fi
	grep "^FAIL" $(SELFTEST)/bad.log
	grep -q "^FAIL pins" $(SELFTEST)/bad.log
	grep -q "^FAIL routing_layers" $(SELFTEST)/bad.log
	@echo "check-floorplan-selftest: the bad floorplan failed as expected"

sync_top-clean:
	rm -rf $(SYNC_TOP_RESULTS) $(SYNC_TOP_WORK)/logs/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT) \
	    $(SYNC_TOP_WORK)/reports/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT) \
	    $(SYNC_TOP_WORK)/objects/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT)
