PYTHON ?= python3
export TMPDIR ?= /tmp

# handoff.mk names results of the others in its rules' prerequisites, so it comes after them
include mk/pss_search.mk
include mk/sync_top.mk
include mk/pss_search_eco.mk
include mk/sync_top_pss_eco.mk
include mk/netver.mk
include mk/handoff.mk
include mk/flat_sta.mk
include mk/clock_report.mk
include mk/eco_rtl.mk
include mk/faults.mk
include mk/survivors.mk

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/sync_top.json'))['files']))")
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: all all-eco test ci lint cases cases-check model-test bench unit signoff

# every level from synthesis to GDS, the partition first, since the top reads its views, and the top's ECO stage
# when it holds the top's final database (SYNC_TOP_FINAL_VARIANT, mk/sync_top.mk)
all:
	$(MAKE) pss_search-final
	$(MAKE) pss_search-views
	$(MAKE) $(SYNC_TOP_FINAL_TARGET)

# the late change: the changed RTL, the partition's ECO on its frozen database, and the top with it
all-eco: all
	$(MAKE) eco-src
	$(MAKE) pss_search-eco
	$(MAKE) sync_top-pss-eco

# Every level rebuilt to GDS, the sign-off command in full at both levels, for the frozen design and with the
# ECO, then the project's own checks, in parallel where one result does not need another (scripts/signoff_all.sh
# gives the order). It runs outside CI, for some hours. A step whose inputs failed is skipped, a failed ECO does
# not stop the frozen design's sign-off, and the target fails if any step failed or was skipped. make release
# does the same with the sign-off command's release bars (--release), where nothing may stay open.
SIGNOFF_JOBS ?= 4
FLAT_STA_ECO = FLAT_STA_TOP_NETLIST=$(EXTRACTION)/sync_top_pss_eco/layout/final.v \
    FLAT_STA_TOP_SPEF='$(EXTRACTION)/sync_top_pss_eco/parasitics/{pvt}.spef' \
    FLAT_STA_PARTITION_NETLIST=$(EXTRACTION)/pss_search_eco/layout/final.v \
    FLAT_STA_PARTITION_SPEF='$(EXTRACTION)/pss_search_eco/parasitics/{pvt}.spef' \
    FLAT_STA_OUT=$(CURDIR)/build/flatsta_eco

.PHONY: release flat-sta-eco
signoff:
	MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SYNC_TOP_FINAL_VARIANT=$(SYNC_TOP_FINAL_VARIANT) scripts/signoff_all.sh

release:
	MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SYNC_TOP_FINAL_VARIANT=$(SYNC_TOP_FINAL_VARIANT) SIGNOFF_RELEASE=1 \
	    scripts/signoff_all.sh

# flat timing of the top with the partition's ECO
flat-sta-eco:
	$(MAKE) flat-sta $(FLAT_STA_ECO)

# the test command that CI runs
test ci:
	PYTHON=$(PYTHON) scripts/ci.sh

# Warnings are printed and pass. Errors fail, and so do multiple drivers, logic loops and used wires without a
# driver in Yosys's check, with the kit's cells and srams read as black boxes.
LINT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

lint:
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module sync_top \
	    tests/unit/sync_top/lint.vlt $(RTL) $(SRAM_MODELS) tests/unit/sync_top/sg13g2_slgcp_1.v
	yosys -q -p "read_liberty -lib $(LINT_LIBS); read_slang $(RTL); hierarchy -top sync_top; proc; check -assert"

# generated reference table and test cases, and a check that the committed copies are current
cases:
	$(PYTHON) scripts/gen_pss_ref.py
	$(PYTHON) scripts/gen_cases.py

cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r rtl tests scripts model build/cases-check/
	cd build/cases-check && $(PYTHON) scripts/gen_pss_ref.py && $(PYTHON) scripts/gen_cases.py
	diff -r rtl build/cases-check/rtl
	diff -r tests/cases build/cases-check/tests/cases

model-test:
	$(PYTHON) -m pytest tests/model -q

bench:
	signoff run signoff/sync_top.toml --only lock,design,bench --out build/signoff/bench

unit:
	$(PYTHON) tests/unit/pss_search/run.py
	$(PYTHON) tests/unit/tracking/run.py --out build/unit/tracking
	sh tests/unit/sync_top/run.sh
