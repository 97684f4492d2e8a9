# included by the main Makefile: include mk/pss_search.mk

FLOW_HOME ?= /opt/orfs/flow
PSS_SEARCH_CONFIG := $(CURDIR)/flow/pss_search/config.mk
PSS_SEARCH_WORK ?= $(CURDIR)/build/pss_search
PSS_SEARCH_VARIANT ?= base
PSS_SEARCH_RESULTS = $(PSS_SEARCH_WORK)/results/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT)
PSS_SEARCH_LOGS = $(PSS_SEARCH_WORK)/logs/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT)

# Yosys's ABC hangs where TMPDIR is long.
PSS_SEARCH_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PSS_SEARCH_CONFIG) WORK_HOME=$(PSS_SEARCH_WORK) FLOW_VARIANT=$(PSS_SEARCH_VARIANT) \
    NUM_CORES=6

.PHONY: pss_search-synth pss_search-place pss_search-cts pss_search-route pss_search-final \
    pss_search-views pss_search-cells pss_search-clean

pss_search-synth:
	$(PSS_SEARCH_ORFS) synth

pss_search-place: pss_search-synth
	$(PSS_SEARCH_ORFS) place

# Each stage keeps its own database: 4_cts, 5_1_grt, 5_2_route, 5_route (fill cells), 6_1_fill and 6_final.
pss_search-cts: pss_search-place
	$(PSS_SEARCH_ORFS) cts

pss_search-route: pss_search-cts
	$(PSS_SEARCH_ORFS) route

pss_search-final: pss_search-route
	$(PSS_SEARCH_ORFS) finish
	ls -l $(PSS_SEARCH_RESULTS)/6_final.odb $(PSS_SEARCH_RESULTS)/6_final.gds

# The top reads these views from the results folder. An earlier stage (PSS_SEARCH_ABSTRACT_SOURCE = 3_place)
# can stand in while the partition is rebuilt.
PSS_SEARCH_ABSTRACT_SOURCE ?= 6_final
PSS_SEARCH_VIEW_FILES = $(addprefix $(PSS_SEARCH_RESULTS)/, \
    pss_search.lef pss_search_slow.lib pss_search_typ.lib pss_search_fast.lib)

# ORFS has no rule for 6_final.odb itself, so the final stage is asked for by its DEF, which the same step writes.
PSS_SEARCH_VIEW_INPUT = $(if $(filter 6_final,$(PSS_SEARCH_ABSTRACT_SOURCE)),6_final.def,$(PSS_SEARCH_ABSTRACT_SOURCE).odb)

pss_search-views:
	$(PSS_SEARCH_ORFS) $(PSS_SEARCH_RESULTS)/$(PSS_SEARCH_VIEW_INPUT) \
	    $(PSS_SEARCH_RESULTS)/$(PSS_SEARCH_ABSTRACT_SOURCE).sdc
	rm -f $(PSS_SEARCH_VIEW_FILES)
	for view in lef slow typ fast; do \
	    echo "pss_search-views: $$view from $(PSS_SEARCH_ABSTRACT_SOURCE)"; \
	    DESIGN_NAME=pss_search VIEW=$$view VIEW_SOURCE=$(PSS_SEARCH_RESULTS)/$(PSS_SEARCH_ABSTRACT_SOURCE) \
	    VIEW_DIR=$(PSS_SEARCH_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -exit flow/common/write_views.tcl >$(PSS_SEARCH_LOGS)/views_$$view.log 2>&1 \
	    || { tail -n 20 $(PSS_SEARCH_LOGS)/views_$$view.log; exit 1; }; \
	done
	ls -l $(PSS_SEARCH_VIEW_FILES)

pss_search-cells: pss_search-synth
	python3 scripts/count_cells.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --top pss_search $(PSS_SEARCH_RESULTS)/1_2_yosys.v
	python3 scripts/count_cells.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --top pss_search --depth 0 --scan --utilization 58 $(PSS_SEARCH_RESULTS)/1_2_yosys.v

pss_search-clean:
	rm -rf $(PSS_SEARCH_WORK)/results/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT) \
	    $(PSS_SEARCH_WORK)/logs/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT) \
	    $(PSS_SEARCH_WORK)/reports/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT) \
	    $(PSS_SEARCH_WORK)/objects/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT)

# Self-test of the exact buffer removal that the top's post_cts.tcl uses, on the partition's placed database,
# which CI builds. It passes only if two named buffers go and a name that matches nothing is refused.
.PHONY: flow-selftest
flow-selftest:
	test -s $(PSS_SEARCH_RESULTS)/3_place.odb
	ODB=$(PSS_SEARCH_RESULTS)/3_place.odb \
	LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    openroad -no_splash -no_init -exit tests/flow/remove_named_buffers.tcl >$(PSS_SEARCH_LOGS)/flow_selftest.log 2>&1 \
	    || { tail -n 20 $(PSS_SEARCH_LOGS)/flow_selftest.log; exit 1; }
	grep "^remove_named_buffers test" $(PSS_SEARCH_LOGS)/flow_selftest.log
	grep -q "^remove_named_buffers test: PASS" $(PSS_SEARCH_LOGS)/flow_selftest.log
