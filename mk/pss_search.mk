# included by the main Makefile: include mk/pss_search.mk

FLOW_HOME ?= /opt/orfs/flow
PSS_SEARCH_CONFIG := $(CURDIR)/flow/pss_search/config.mk
PSS_SEARCH_WORK ?= $(CURDIR)/build/pss_search
PSS_SEARCH_VARIANT ?= base
PSS_SEARCH_RESULTS = $(PSS_SEARCH_WORK)/results/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT)
PSS_SEARCH_LOGS = $(PSS_SEARCH_WORK)/logs/ihp-sg13g2/pss_search/$(PSS_SEARCH_VARIANT)

# Yosys's ABC hangs where TMPDIR is long.
PSS_SEARCH_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PSS_SEARCH_CONFIG) WORK_HOME=$(PSS_SEARCH_WORK) FLOW_VARIANT=$(PSS_SEARCH_VARIANT)

.PHONY: pss_search-synth pss_search-place pss_search-views pss_search-cells pss_search-clean

pss_search-synth:
	$(PSS_SEARCH_ORFS) synth

pss_search-place: pss_search-synth
	$(PSS_SEARCH_ORFS) place

# The top reads these views from the results folder. The placed database stands in until the partition is
# routed (PSS_SEARCH_ABSTRACT_SOURCE = 6_final).
PSS_SEARCH_ABSTRACT_SOURCE ?= 3_place
PSS_SEARCH_VIEW_FILES = $(addprefix $(PSS_SEARCH_RESULTS)/, \
    pss_search.lef pss_search_slow.lib pss_search_typ.lib pss_search_fast.lib)

pss_search-views:
	$(PSS_SEARCH_ORFS) $(PSS_SEARCH_RESULTS)/$(PSS_SEARCH_ABSTRACT_SOURCE).odb \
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
