# included by the main Makefile: include mk/handoff.mk

PYTHON ?= python3

# sign-off's extraction of each signed-off level, at every corner, with the netlist and the constraints as read
EXTRACTION ?= $(CURDIR)/build/extraction
EXTRACTION_JOBS ?= 2
EXTRACTION_PASSED = $(PYTHON) -c 'import json, sys; \
    sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")'

$(EXTRACTION)/sync_top.done: $(SYNC_TOP_FINAL_RESULTS)/6_final.odb $(PSS_SEARCH_RESULTS)/pss_search_slow.lib
	rm -f $@
	signoff run signoff/sync_top.toml --only parasitics -j $(EXTRACTION_JOBS) -D variant=$(SYNC_TOP_FINAL_VARIANT) \
	    --out $(EXTRACTION)/sync_top
	$(EXTRACTION_PASSED) $(EXTRACTION)/sync_top/report.json
	touch $@

$(EXTRACTION)/pss_search.done: $(PSS_SEARCH_RESULTS)/6_final.odb
	rm -f $@
	signoff run signoff/pss_search.toml --only parasitics -j $(EXTRACTION_JOBS) --out $(EXTRACTION)/pss_search
	$(EXTRACTION_PASSED) $(EXTRACTION)/pss_search/report.json
	touch $@

PSS_SEARCH_ECO_FINAL_RESULTS ?= $(PSS_SEARCH_WORK)/results/ihp-sg13g2/pss_search/eco
PSS_SEARCH_ECO_SIGNOFF ?= signoff/pss_search_eco.toml

$(EXTRACTION)/pss_search_eco.done: $(PSS_SEARCH_ECO_FINAL_RESULTS)/6_final.odb $(PSS_SEARCH_ECO_SIGNOFF)
	rm -f $@
	signoff run $(PSS_SEARCH_ECO_SIGNOFF) --only parasitics -j $(EXTRACTION_JOBS) --out $(EXTRACTION)/pss_search_eco
	$(EXTRACTION_PASSED) $(EXTRACTION)/pss_search_eco/report.json
	touch $@

SYNC_TOP_PSS_ECO_SIGNOFF ?= signoff/sync_top_pss_eco.toml

$(EXTRACTION)/sync_top_pss_eco.done: $(SYNC_TOP_PSS_ECO_RESULTS)/6_final.odb $(SYNC_TOP_PSS_ECO_SIGNOFF)
	rm -f $@
	signoff run $(SYNC_TOP_PSS_ECO_SIGNOFF) --only parasitics -j $(EXTRACTION_JOBS) --out $(EXTRACTION)/sync_top_pss_eco
	$(EXTRACTION_PASSED) $(EXTRACTION)/sync_top_pss_eco/report.json
	touch $@

# hand-off
# HANDOFF_ECO = 1 adds the partition's ECO variant beside the frozen partition, and the top built with it
# (sync_top_pss_eco: its GDS holds the ECO partition) beside the top with the frozen partition.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_ECO ?= 0
HANDOFF_MANIFEST = scripts/handoff/manifest.txt
# sign-off's runs, whose constraints as read give the port budgets
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_LEVELS = sync_top pss_search $(if $(filter 1,$(HANDOFF_ECO)),pss_search_eco sync_top_pss_eco)
HANDOFF_ECO_INPUTS = $(addprefix $(PSS_SEARCH_ECO_FINAL_RESULTS)/, \
    6_final.odb 6_final.gds pss_search.lef pss_search_slow.lib pss_search_typ.lib pss_search_fast.lib) \
    $(PSS_SEARCH_ECO_SIGNOFF) $(addprefix $(SYNC_TOP_PSS_ECO_RESULTS)/, 6_final.odb 6_final.gds) $(SYNC_TOP_PSS_ECO_SIGNOFF)

ifeq ($(HANDOFF_ECO),1)
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
HANDOFF_ECO_MISSING = $(foreach file,$(HANDOFF_ECO_INPUTS),$(if $(wildcard $(file)),,$(file)))
ifneq ($(strip $(HANDOFF_ECO_MISSING)),)
$(error handoff: HANDOFF_ECO=1, but the partition's ECO is missing: $(HANDOFF_ECO_MISSING))
endif
endif
endif

# the top's abstract and timing views, from its final database, each corner with the macros' views of that corner
SYNC_TOP_VIEW_SRAMS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/, \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist)
SYNC_TOP_VIEW_SRAM_CORNER = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m55C

# $(1) the top's results folder, $(2) the partition views that the top was built with
# The top's constraints give the clock port a driving cell, which write_timing_model would count into every arc
# of the view, so the views read a copy without it beside links to the final database and extraction. The top
# with the ECO partition keeps its constraints in 6_1_fill.sdc, since its final step writes none.
define write_top_views
	rm -f $(1)/sync_top.lef $(1)/sync_top_slow.lib $(1)/sync_top_typ.lib $(1)/sync_top_fast.lib
	rm -rf $(1)/view_source
	mkdir -p $(1)/view_source
	ln -s $(1)/6_final.odb $(1)/view_source/6_final.odb
	ln -s $(1)/6_final.spef $(1)/view_source/6_final.spef
	sdc=$(1)/6_final.sdc; test -s $$sdc || sdc=$(1)/6_1_fill.sdc; \
	sed -E '/^set_driving_cell .*get_ports \{?clk\}?\]/d' $$sdc >$(1)/view_source/6_final.sdc && \
	test $$(grep -c '^set_driving_cell .*get_ports {\?clk}\?\]' $$sdc) = 1
	for view in lef slow typ fast; do \
	    corner=$$(echo $(SYNC_TOP_VIEW_SRAM_CORNER) | tr ' ' '\n' | sed -n "s/^$$view://p"); \
	    libs=""; \
	    if [ $$view != lef ]; then \
	        libs="$(2)/pss_search_$$view.lib"; \
	        for sram in $(SYNC_TOP_VIEW_SRAMS); do libs="$$libs $${sram}_$$corner.lib"; done; \
	    fi; \
	    echo "write_top_views: $$view of $(1)"; \
	    DESIGN_NAME=sync_top VIEW=$$view VIEW_SOURCE=$(1)/view_source/6_final VIEW_DIR=$(1) VIEW_LIBS="$$libs" \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -exit flow/common/write_views.tcl \
	        >$(1)/views_$$view.log 2>&1 || { tail -n 20 $(1)/views_$$view.log; exit 1; }; \
	done
	ls -l $(1)/sync_top.lef $(1)/sync_top_slow.lib $(1)/sync_top_typ.lib $(1)/sync_top_fast.lib
endef

.PHONY: handoff handoff-check handoff-selftest sync_top-handoff-views sync_top-pss-eco-handoff-views

sync_top-handoff-views:
	$(call write_top_views,$(SYNC_TOP_FINAL_RESULTS),$(PSS_SEARCH_RESULTS))

sync_top-pss-eco-handoff-views:
	$(call write_top_views,$(SYNC_TOP_PSS_ECO_RESULTS),$(PSS_SEARCH_ECO_FINAL_RESULTS))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(EXTRACTION)/$(level).done)
	$(MAKE) sync_top-handoff-views
	$(if $(filter 1,$(HANDOFF_ECO)),$(MAKE) sync_top-pss-eco-handoff-views)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib verilog spef sdc)
	cp $(SYNC_TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF)/gds/sync_top.gds
	cp $(PSS_SEARCH_RESULTS)/6_final.gds $(HANDOFF)/gds/pss_search.gds
	cp $(PSS_SEARCH_RESULTS)/pss_search.lef $(HANDOFF)/lef/pss_search.lef
	cp $(SYNC_TOP_FINAL_RESULTS)/sync_top.lef $(HANDOFF)/lef/sync_top.lef
	for corner in slow typ fast; do \
	    cp $(PSS_SEARCH_RESULTS)/pss_search_$$corner.lib $(HANDOFF)/lib/pss_search_$$corner.lib || exit 1; \
	    cp $(SYNC_TOP_FINAL_RESULTS)/sync_top_$$corner.lib $(HANDOFF)/lib/sync_top_$$corner.lib || exit 1; \
	done
	if [ "$(HANDOFF_ECO)" = 1 ]; then \
	    cp $(PSS_SEARCH_ECO_FINAL_RESULTS)/6_final.gds $(HANDOFF)/gds/pss_search_eco.gds && \
	    cp $(SYNC_TOP_PSS_ECO_RESULTS)/6_final.gds $(HANDOFF)/gds/sync_top_pss_eco.gds && \
	    cp $(PSS_SEARCH_ECO_FINAL_RESULTS)/pss_search.lef $(HANDOFF)/lef/pss_search_eco.lef && \
	    cp $(SYNC_TOP_PSS_ECO_RESULTS)/sync_top.lef $(HANDOFF)/lef/sync_top_pss_eco.lef || exit 1; \
	    for corner in slow typ fast; do \
	        cp $(PSS_SEARCH_ECO_FINAL_RESULTS)/pss_search_$$corner.lib $(HANDOFF)/lib/pss_search_eco_$$corner.lib || exit 1; \
	        cp $(SYNC_TOP_PSS_ECO_RESULTS)/sync_top_$$corner.lib $(HANDOFF)/lib/sync_top_pss_eco_$$corner.lib || exit 1; \
	    done; \
	fi
	mkdir -p $(HANDOFF)/timing
	$(PYTHON) scripts/handoff/budgets.py --top-timing $(HANDOFF_SIGNOFF)/sync_top/timing \
	    --partition-timing $(HANDOFF_SIGNOFF)/pss_search/timing --top-netlist $(EXTRACTION)/sync_top/layout/final.v \
	    --out $(HANDOFF)/timing/budgets.csv
	for flat in flat $(if $(filter 1,$(HANDOFF_ECO)),flat_eco); do \
	    run=$(CURDIR)/build/flatsta/run; test $$flat = flat_eco && run=$(CURDIR)/build/flatsta_eco/run; \
	    for table in summary crossing arrival; do \
	        cp $$run/$$table.csv $(HANDOFF)/timing/$${flat}_$$table.csv || exit 1; \
	    done; \
	    for mode in $(HANDOFF_MODES); do \
	        for corner in slow typ fast; do \
	            cat $$run/$${mode}_$$corner/setup.rpt $$run/$${mode}_$$corner/hold.rpt \
	                $$run/$${mode}_$$corner/crossing.rpt >$(HANDOFF)/timing/$${flat}_$${mode}_$$corner.rpt || exit 1; \
	        done; \
	    done; \
	done
	for level in $(HANDOFF_LEVELS); do \
	    cp $(EXTRACTION)/$$level/layout/final.v $(HANDOFF)/verilog/$$level.v || exit 1; \
	    cp $(EXTRACTION)/$$level/layout/final.pg.v $(HANDOFF)/verilog/$$level.pg.v || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do \
	        cp $(EXTRACTION)/$$level/parasitics/$$corner.spef $(HANDOFF)/spef/$${level}_$$corner.spef || exit 1; \
	        for mode in $(HANDOFF_MODES); do \
	            cp $(EXTRACTION)/$$level/timing/$$mode/$$corner/effective.sdc \
	                $(HANDOFF)/sdc/$${level}_$${mode}_$$corner.sdc || exit 1; \
	        done; \
	    done; \
	done
	$(MAKE) handoff-check

handoff-check:
	$(PYTHON) scripts/handoff/check_manifest.py --manifest $(HANDOFF_MANIFEST) --root $(HANDOFF) \
	    $(if $(filter 1,$(HANDOFF_ECO)),--eco) --sums $(HANDOFF)/SHA256SUMS

# The good sample must pass, each bad one fail on its own tag, and a hand-off that asks for a missing ECO must
# stop before it copies anything.
HANDOFF_SELFTEST = $(CURDIR)/build/handoff-selftest
HANDOFF_CHECK_CASE = $(PYTHON) scripts/handoff/check_manifest.py --manifest $(HANDOFF_MANIFEST)

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	$(PYTHON) tests/handoff/make_sample.py --manifest $(HANDOFF_MANIFEST) --out $(HANDOFF_SELFTEST)/good
	$(PYTHON) tests/handoff/make_sample.py --manifest $(HANDOFF_MANIFEST) --eco --out $(HANDOFF_SELFTEST)/good_eco
	$(HANDOFF_CHECK_CASE) --root $(HANDOFF_SELFTEST)/good
	$(HANDOFF_CHECK_CASE) --root $(HANDOFF_SELFTEST)/good_eco --eco
	for case in missing empty content; do \
	    cp -r $(HANDOFF_SELFTEST)/good $(HANDOFF_SELFTEST)/$$case || exit 1; \
	done
	rm $(HANDOFF_SELFTEST)/missing/spef/pss_search_typ_1p20V_25C.spef
	: >$(HANDOFF_SELFTEST)/empty/sdc/sync_top_shift_fast_1p32V_m40C.sdc
	sed -i 's/^MACRO .*/# no macro/' $(HANDOFF_SELFTEST)/content/lef/pss_search.lef
	for case in missing empty content; do \
	    if $(HANDOFF_CHECK_CASE) --root $(HANDOFF_SELFTEST)/$$case >$(HANDOFF_SELFTEST)/$$case.log 2>&1; then \
	        echo "handoff-selftest: the $$case case passed"; exit 1; fi; \
	done
	if $(HANDOFF_CHECK_CASE) --root $(HANDOFF_SELFTEST)/good --eco >$(HANDOFF_SELFTEST)/no_eco.log 2>&1; then \
	    echo "handoff-selftest: the hand-off without its ECO passed"; exit 1; fi
	if $(MAKE) --no-print-directory -n handoff HANDOFF_ECO=1 PSS_SEARCH_ECO_FINAL_RESULTS=$(HANDOFF_SELFTEST)/none \
	    >$(HANDOFF_SELFTEST)/make_eco.log 2>&1; then \
	    echo "handoff-selftest: make handoff went on without the ECO"; exit 1; fi
	$(PYTHON) scripts/handoff/budgets.py --top-timing tests/handoff/budgets/top --modes func \
	    --partition-timing tests/handoff/budgets/partition --top-netlist tests/handoff/budgets/top.v \
	    --out $(HANDOFF_SELFTEST)/budgets/good.csv
	test "$$(grep -c ',u_search[01],' $(HANDOFF_SELFTEST)/budgets/good.csv)" = 4
	cp -r tests/handoff/budgets/partition $(HANDOFF_SELFTEST)/budgets/garbled
	sed -i 's/-max -add_delay/-max/' $(HANDOFF_SELFTEST)/budgets/garbled/func/slow_1p08V_125C/effective.sdc
	if $(PYTHON) scripts/handoff/budgets.py --top-timing tests/handoff/budgets/top --modes func \
	    --partition-timing $(HANDOFF_SELFTEST)/budgets/garbled --top-netlist tests/handoff/budgets/top.v \
	    --out $(HANDOFF_SELFTEST)/budgets/garbled.csv >$(HANDOFF_SELFTEST)/budgets.log 2>&1; then \
	    echo "handoff-selftest: a garbled budget line passed"; exit 1; fi
	cp -r $(HANDOFF_SELFTEST)/good $(HANDOFF_SELFTEST)/table
	echo "setup,hold" >$(HANDOFF_SELFTEST)/table/timing/flat_summary.csv
	if $(HANDOFF_CHECK_CASE) --root $(HANDOFF_SELFTEST)/table >$(HANDOFF_SELFTEST)/table.log 2>&1; then \
	    echo "handoff-selftest: a flat summary without its header passed"; exit 1; fi
	grep -h -m 2 "^FAIL\|partition's ECO is missing" $(HANDOFF_SELFTEST)/*.log
	grep -q "^FAIL missing: spef/pss_search_typ_1p20V_25C.spef" $(HANDOFF_SELFTEST)/missing.log
	grep -q "^FAIL empty: sdc/sync_top_shift_fast_1p32V_m40C.sdc" $(HANDOFF_SELFTEST)/empty.log
	grep -q "^FAIL content: lef/pss_search.lef" $(HANDOFF_SELFTEST)/content.log
	grep -q "^FAIL missing: gds/pss_search_eco.gds" $(HANDOFF_SELFTEST)/no_eco.log
	grep -q "partition's ECO is missing" $(HANDOFF_SELFTEST)/make_eco.log
	grep -q "^FAIL budgets: .*unparsed line" $(HANDOFF_SELFTEST)/budgets.log
	grep -q "^FAIL content: timing/flat_summary.csv" $(HANDOFF_SELFTEST)/table.log
	@echo "handoff-selftest: the bad cases failed as expected"
