# included by the main Makefile: include mk/pss_search_eco.mk

# ECO stage of the partition: the saturating sum of energy_comb patched into the frozen routed database, in a
# variant of its own. The changed RTL is read from PSS_SEARCH_ECO_RTL (make eco-src writes it) and synthesised
# by the frozen flow, which gives sign-off's files.synth.
PSS_SEARCH_ECO_RTL ?= $(CURDIR)/build/eco/src/rtl
PSS_SEARCH_ECO_VARIANT ?= eco
PSS_SEARCH_ECO_CORES ?= 6
PSS_SEARCH_ECO_RESULTS = $(PSS_SEARCH_WORK)/results/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_VARIANT)
PSS_SEARCH_ECO_LOGS = $(PSS_SEARCH_WORK)/logs/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_VARIANT)
PSS_SEARCH_ECO_FOLDERS = $(foreach kind,results logs reports objects,$(PSS_SEARCH_WORK)/$(kind)/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_VARIANT))
PSS_SEARCH_ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PSS_SEARCH_ECO_FILES = $(wildcard flow/pss_search/eco_*) mk/pss_search_eco.mk flow/pss_search/config.mk \
    constraints/pss_search.sdc signoff/pss_search_eco.toml \
    $(addprefix $(PSS_SEARCH_ECO_RTL)/, sync_pkg.sv clock_gate.sv rotator.sv pss_ref_table.sv pss_ref.sv \
        corr_lanes.sv energy_comb.sv peak_top4.sv peak_port.sv pss_search.sv) \
    $(PSS_SEARCH_RESULTS)/6_final.odb $(PSS_SEARCH_RESULTS)/6_final.sdc
PSS_SEARCH_ECO_STAMP = python3 scripts/stage_stamp.py --stamp $(PSS_SEARCH_WORK)/stamps/$(PSS_SEARCH_ECO_VARIANT) \
    --folders $(PSS_SEARCH_ECO_FOLDERS) -- $(PSS_SEARCH_ECO_FILES)

# Yosys's ABC hangs where TMPDIR is long.
PSS_SEARCH_ECO_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PSS_SEARCH_CONFIG) WORK_HOME=$(PSS_SEARCH_WORK) FLOW_VARIANT=$(PSS_SEARCH_ECO_VARIANT) \
    NUM_CORES=$(PSS_SEARCH_ECO_CORES) PSS_SEARCH_RTL=$(PSS_SEARCH_ECO_RTL)

# settings by step
# placement: cells within this distance of a new cell may move to make room for it, and new cells keep this many
# free sites on either side. With 10 um, 800 frozen cells moved and 1,743 nets were routed again, and detailed
# routing stalled at 7 Metal2 violations after 30 iterations (run E2, first try); with none, 630 nets.
PSS_SEARCH_ECO_NUDGE_UM ?= 0
PSS_SEARCH_ECO_PADDING_SITES ?= 1
# repair: frozen cells within this distance of a clock-tree buffer are not resized (eco_procs.tcl says why).
# Run E8 held 531 of the 4,091 cells on the changed paths so, among them the buf_1 cells of the register-file
# select tree and at the write data (place13252, place13253, place14304, place14313), which its sign-off's worst
# path crossed. The keep-off was set against the markers of runs E2 to E6, which routed in capped passes; with
# the whole block routed to the end (ECO_REROUTE = all) it is off.
PSS_SEARCH_ECO_CLOCK_KEEPOFF_UM ?= 0
# energy_saturate: ABC's delay target, and cells that it may not use. In runs E8 and E10 the worst path went
# through a sg13g2_nand4_1 (0.51 ns at slow) and a sg13g2_nor4_2 (0.49 ns) of energy_saturate, which have no
# larger size for the repair to choose; ABC's mapper does not see the wires that they drive.
PSS_SEARCH_ECO_SATURATE_DELAY_PS ?= 500
# Run E12's second try had a sg13g2_a221oi_1 (0.57 ns) and a sg13g2_nand3_1 (0.62 ns) on its worst path, with no
# larger size either; complex gates that come only in size 1 are left out too.
PSS_SEARCH_ECO_SATURATE_DONT_USE ?= sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_a221oi_1 sg13g2_a22oi_1 \
    sg13g2_nand3_1 sg13g2_nand3b_1 sg13g2_o21ai_1 sg13g2_nor3_1
# placement: rounds in which each new cell on the failing changed paths (up to this many paths, with the
# endpoint margin below) is placed between its neighbours on them, ahead of the repair (eco_procs.tcl,
# ::eco_straighten_paths). Off: in run E14 three rounds cut the changed paths' TNS from -1,687 to -1,280 ns
# before repair, but the repair then ended at -0.31 ns in its estimate against E13's -0.01 ns.
PSS_SEARCH_ECO_STRAIGHTEN_ROUNDS ?= 0
PSS_SEARCH_ECO_STRAIGHTEN_PATHS ?= 300
# repair, on the changed paths alone: rounds of repair_timing, each a list of moves, with a legalisation after each
PSS_SEARCH_ECO_REPAIR_ROUNDS ?= sizeup,swap sizeup,swap sizeup,swap
# The repair reads placement estimates. On run E8's worst path they gave +0.013 ns where sign-off's extraction
# of the routed patch gave -0.363 ns (0.376 ns apart), so the registers that the changed paths reach get
# ECO_ENDPOINT_MARGIN more setup uncertainty in the repair. A margin on every endpoint (run E9, 0.45 ns) held
# the repair at a frozen path that it may not change (eco_patch.tcl).
PSS_SEARCH_ECO_SETUP_MARGIN ?= 0
PSS_SEARCH_ECO_ENDPOINT_MARGIN ?= 0.45
PSS_SEARCH_ECO_HOLD_MARGIN ?= 0.05
# repair on the whole block's new global routes before detailed routing ('all' only; eco_procs.tcl,
# ::eco_grt_repair): rounds of repair_timing on the changed paths (none: in both tries of run E12 they lost slack,
# -0.27 to -0.88 and -0.60 to -1.01 ns in the global-route estimate, after each round's legalisation), their
# endpoint margin, and the capacitance on the global routes above which a net is repaired. Sign-off allows
# 300 fF. On E12's second try the global routes read 280 to 301 fF on 26 frozen nets that sign-off passes at
# P5 (worst 275.9 fF there), and E11's first_j, 327.8 fF in sign-off, lies above 320.
PSS_SEARCH_ECO_GRT_ROUNDS ?=
PSS_SEARCH_ECO_GRT_ENDPOINT_MARGIN ?= 0.1
PSS_SEARCH_ECO_GRT_MAX_CAP_PF ?= 0.32
# routing: 'all' routes the whole block again from new global routes, 'touched' only the changed nets, with
# detailed-route passes of PSS_SEARCH_ECO_ROUTE_ITERATIONS and PSS_SEARCH_ECO_MARKER_ROUNDS rounds at the
# markers left before it falls back to 'all'. 'all' was the default up to run E12: its whole-block route
# lengthened frozen wires on the changed paths (E12: -0.235 ns in sign-off). 'touched' keeps every other wire
# since run E13 (eco_procs.tcl, ::eco_guides_with_access); on E13's first placed patch its detailed route of
# 771 nets ended clean after 5 iterations.
PSS_SEARCH_ECO_REROUTE ?= touched
PSS_SEARCH_ECO_ROUTE_ITERATIONS ?= 20
PSS_SEARCH_ECO_MARKER_ROUNDS ?= 1

.PHONY: pss_search-eco pss_search-eco-run pss_search-eco-finish pss_search-eco-views pss_search-eco-compare pss_search-eco-compare-selftest

pss_search-eco:
	@if $(PSS_SEARCH_ECO_STAMP:--stamp=current --stamp) && test -s $(PSS_SEARCH_ECO_RESULTS)/6_final.gds; then \
	    echo "pss_search-eco: kept"; \
	else \
	    $(MAKE) pss_search-eco-run; \
	fi

pss_search-eco-run:
	@test -s $(PSS_SEARCH_ECO_RTL)/energy_comb.sv || { echo "pss_search-eco: no $(PSS_SEARCH_ECO_RTL)/energy_comb.sv, run make eco-src"; exit 1; }
	test -s $(PSS_SEARCH_RESULTS)/6_final.odb
	$(PSS_SEARCH_ECO_STAMP:--stamp=sync --stamp)
	$(PSS_SEARCH_ECO_ORFS) synth
	mkdir -p $(PSS_SEARCH_ECO_FOLDERS)
	cp $(PSS_SEARCH_RESULTS)/6_final.odb $(PSS_SEARCH_ECO_RESULTS)/eco_in.odb
	cp $(PSS_SEARCH_RESULTS)/6_final.sdc $(PSS_SEARCH_ECO_RESULTS)/eco_in.sdc
	openroad -python -no_splash -no_init -exit flow/pss_search/eco_taps.py --odb $(PSS_SEARCH_ECO_RESULTS)/eco_in.odb \
	    --liberty $(PSS_SEARCH_ECO_LIBERTY) --out $(PSS_SEARCH_ECO_RESULTS)/eco_taps.tcl
	$(PSS_SEARCH_ECO_ORFS) run-yosys RUN_YOSYS_ARGS="-q -l $(PSS_SEARCH_ECO_LOGS)/5_4_eco_saturate.log -c $(CURDIR)/flow/pss_search/eco_synth.tcl" \
	    ECO_TAPS=$(PSS_SEARCH_ECO_RESULTS)/eco_taps.tcl ECO_PATCH_NETLIST=$(PSS_SEARCH_ECO_RESULTS)/eco_saturate.v \
	    ECO_SATURATE_DELAY_PS=$(PSS_SEARCH_ECO_SATURATE_DELAY_PS) ECO_SATURATE_DONT_USE="$(PSS_SEARCH_ECO_SATURATE_DONT_USE)" >/dev/null
	rm -f $(PSS_SEARCH_ECO_RESULTS)/eco_patch_failed.odb
	$(PSS_SEARCH_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pss_search/eco_patch.tcl RUN_LOG_NAME_STEM=5_5_eco_patch \
	    ECO_TAPS=$(PSS_SEARCH_ECO_RESULTS)/eco_taps.tcl ECO_PATCH_NETLIST=$(PSS_SEARCH_ECO_RESULTS)/eco_saturate.v \
	    ECO_NUDGE_UM=$(PSS_SEARCH_ECO_NUDGE_UM) ECO_PADDING_SITES=$(PSS_SEARCH_ECO_PADDING_SITES) ECO_SETUP_MARGIN=$(PSS_SEARCH_ECO_SETUP_MARGIN) \
	    ECO_ENDPOINT_MARGIN=$(PSS_SEARCH_ECO_ENDPOINT_MARGIN) \
	    ECO_STRAIGHTEN_ROUNDS=$(PSS_SEARCH_ECO_STRAIGHTEN_ROUNDS) ECO_STRAIGHTEN_PATHS=$(PSS_SEARCH_ECO_STRAIGHTEN_PATHS) \
	    ECO_HOLD_MARGIN=$(PSS_SEARCH_ECO_HOLD_MARGIN) ECO_REPAIR_ROUNDS="$(PSS_SEARCH_ECO_REPAIR_ROUNDS)" \
	    ECO_GRT_ROUNDS="$(PSS_SEARCH_ECO_GRT_ROUNDS)" ECO_GRT_ENDPOINT_MARGIN=$(PSS_SEARCH_ECO_GRT_ENDPOINT_MARGIN) \
	    ECO_GRT_MAX_CAP_PF=$(PSS_SEARCH_ECO_GRT_MAX_CAP_PF) \
	    ECO_ROUTE_ITERATIONS=$(PSS_SEARCH_ECO_ROUTE_ITERATIONS) ECO_REROUTE=$(PSS_SEARCH_ECO_REROUTE) \
	    ECO_MARKER_ROUNDS=$(PSS_SEARCH_ECO_MARKER_ROUNDS) ECO_CLOCK_KEEPOFF_UM=$(PSS_SEARCH_ECO_CLOCK_KEEPOFF_UM) \
	    || test -s $(PSS_SEARCH_ECO_RESULTS)/eco_patch_failed.odb
	$(MAKE) pss_search-eco-finish

# The rest of the ECO stage. A route that eco_patch.tcl left with markers (eco_patch_failed.odb) goes through
# eco_reroute.tcl first, which relaxes only the clock nets that the markers name.
pss_search-eco-finish:
	if test -s $(PSS_SEARCH_ECO_RESULTS)/eco_patch_failed.odb; then \
	    $(PSS_SEARCH_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pss_search/eco_reroute.tcl RUN_LOG_NAME_STEM=5_6_eco_reroute \
	        && grep -q "^eco_patch: done" $(PSS_SEARCH_ECO_LOGS)/5_6_eco_reroute.log; \
	else \
	    grep -q "^eco_patch: done" $(PSS_SEARCH_ECO_LOGS)/5_5_eco_patch.log; \
	fi
	$(PSS_SEARCH_ECO_ORFS) do-6_report
	$(PSS_SEARCH_ECO_ORFS) do-gds
	cp $(PSS_SEARCH_ECO_RESULTS)/6_1_fill.sdc $(PSS_SEARCH_ECO_RESULTS)/6_final.sdc
	ls -l $(PSS_SEARCH_ECO_RESULTS)/6_final.odb $(PSS_SEARCH_ECO_RESULTS)/6_final.gds
	$(PSS_SEARCH_ECO_STAMP:--stamp=save --stamp)

# Optional second step (make pss_search-eco-sr, variant PSS_SEARCH_ECO_SR_VARIANT): the routed patch is extracted
# by sign-off and repaired against that extraction (flow/common/eco_repair.tcl, as the top's ECO stage) on the
# paths through the patch's cells only (ECO_SCOPE_FILE), then routed again. It is not part of the ECO: on run
# E11 the repair reached +0.03 ns, but routing only the touched nets stopped with DRT-1231 at pins of untouched
# cells, and routing the whole block again gave -0.318 ns in sign-off against the patch's -0.170 ns; on E13 the
# touched-net route worked (47 nets), but sign-off read -0.189 ns against the patch's -0.155 ns
# (runs/e2_partition_eco.rst). The ECO partition that the views, the comparison, sign-off and the top read is
# PSS_SEARCH_ECO_FINAL_VARIANT, the patch itself unless set otherwise.
PSS_SEARCH_ECO_SR_VARIANT ?= $(PSS_SEARCH_ECO_VARIANT)_sr
PSS_SEARCH_ECO_SR_RESULTS = $(PSS_SEARCH_WORK)/results/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_SR_VARIANT)
PSS_SEARCH_ECO_SR_LOGS = $(PSS_SEARCH_WORK)/logs/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_SR_VARIANT)
PSS_SEARCH_ECO_SR_FOLDERS = $(foreach kind,results logs reports objects,$(PSS_SEARCH_WORK)/$(kind)/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_SR_VARIANT))
PSS_SEARCH_ECO_FINAL_VARIANT ?= $(PSS_SEARCH_ECO_VARIANT)
PSS_SEARCH_ECO_FINAL_RESULTS = $(PSS_SEARCH_WORK)/results/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_FINAL_VARIANT)
PSS_SEARCH_ECO_FINAL_LOGS = $(PSS_SEARCH_WORK)/logs/ihp-sg13g2/pss_search/$(PSS_SEARCH_ECO_FINAL_VARIANT)
PSS_SEARCH_ECO_RC = $(PSS_SEARCH_WORK)/$(PSS_SEARCH_ECO_VARIANT)_parasitics
PSS_SEARCH_ECO_SR_SETUP_MARGIN ?= 0.03
PSS_SEARCH_ECO_SR_HOLD_MARGIN ?= 0
# Routing only the touched nets stopped on run E11 with DRT-1231 (no access point) at u_energy/_13190_/A1, as on
# the top's run T8; the nets of cells within PSS_SEARCH_ECO_SR_NEIGHBOUR_UM of the touched ones were then routed
# again too. Since E13 the touched route gets guides with the access points (eco_repair.tcl), and E13's second
# step routed its 47 touched nets with no neighbour and no DRT-1231.
PSS_SEARCH_ECO_SR_REROUTE ?= touched
PSS_SEARCH_ECO_SR_NEIGHBOUR_UM ?= 0
PSS_SEARCH_ECO_SR_STAMP = python3 scripts/stage_stamp.py --stamp $(PSS_SEARCH_WORK)/stamps/$(PSS_SEARCH_ECO_SR_VARIANT) \
    --folders $(PSS_SEARCH_ECO_SR_FOLDERS) -- flow/common/eco_repair.tcl mk/pss_search_eco.mk \
    signoff/pss_search_eco.toml $(PSS_SEARCH_ECO_RESULTS)/6_final.odb $(PSS_SEARCH_ECO_RESULTS)/6_final.sdc \
    $(PSS_SEARCH_ECO_RESULTS)/eco_cells.txt
PSS_SEARCH_ECO_SR_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PSS_SEARCH_CONFIG) WORK_HOME=$(PSS_SEARCH_WORK) FLOW_VARIANT=$(PSS_SEARCH_ECO_SR_VARIANT) \
    NUM_CORES=$(PSS_SEARCH_ECO_CORES) PSS_SEARCH_RTL=$(PSS_SEARCH_ECO_RTL)

.PHONY: pss_search-eco-sr pss_search-eco-sr-run

pss_search-eco-sr: pss_search-eco
	@if $(PSS_SEARCH_ECO_SR_STAMP:--stamp=current --stamp) && test -s $(PSS_SEARCH_ECO_SR_RESULTS)/6_final.gds; then \
	    echo "pss_search-eco-sr: kept"; \
	else \
	    $(MAKE) pss_search-eco-sr-run; \
	fi

pss_search-eco-sr-run:
	test -s $(PSS_SEARCH_ECO_RESULTS)/6_final.odb
	test -s $(PSS_SEARCH_ECO_RESULTS)/eco_cells.txt
	$(PSS_SEARCH_ECO_SR_STAMP:--stamp=sync --stamp)
	signoff run signoff/pss_search_eco.toml --only parasitics -D final=$(PSS_SEARCH_ECO_VARIANT) \
	    -D variant=$(PSS_SEARCH_ECO_VARIANT) --out $(PSS_SEARCH_ECO_RC)
	mkdir -p $(PSS_SEARCH_ECO_SR_FOLDERS)
	cp $(PSS_SEARCH_ECO_RESULTS)/6_final.odb $(PSS_SEARCH_ECO_SR_RESULTS)/eco_in.odb
	cp $(PSS_SEARCH_ECO_RESULTS)/6_final.sdc $(PSS_SEARCH_ECO_SR_RESULTS)/eco_in.sdc
	$(PSS_SEARCH_ECO_SR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_7_eco_signoff_repair \
	    ECO_SPEF="slow $(PSS_SEARCH_ECO_RC)/parasitics/slow_1p08V_125C.spef fast $(PSS_SEARCH_ECO_RC)/parasitics/fast_1p32V_m40C.spef" \
	    ECO_SETUP_MARGIN=$(PSS_SEARCH_ECO_SR_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PSS_SEARCH_ECO_SR_HOLD_MARGIN) \
	    ECO_REROUTE=$(PSS_SEARCH_ECO_SR_REROUTE) ECO_NEIGHBOUR_UM=$(PSS_SEARCH_ECO_SR_NEIGHBOUR_UM) \
	    ECO_SCOPE_FILE=$(PSS_SEARCH_ECO_RESULTS)/eco_cells.txt
	grep -q "^eco_repair: done" $(PSS_SEARCH_ECO_SR_LOGS)/5_7_eco_signoff_repair.log
	$(PSS_SEARCH_ECO_SR_ORFS) do-6_report
	$(PSS_SEARCH_ECO_SR_ORFS) do-gds
	cp $(PSS_SEARCH_ECO_SR_RESULTS)/6_1_fill.sdc $(PSS_SEARCH_ECO_SR_RESULTS)/6_final.sdc
	ls -l $(PSS_SEARCH_ECO_SR_RESULTS)/6_final.odb $(PSS_SEARCH_ECO_SR_RESULTS)/6_final.gds
	$(PSS_SEARCH_ECO_SR_STAMP:--stamp=save --stamp)

# The partition's views for the top, from the ECO database, one corner a session as in pss_search-views. The
# top's floorplan and route read the frozen LEF, so the ECO's own abstract (pss_search_eco_abstract.lef) must
# have the same pins and fit inside the frozen obstruction, and the frozen LEF is then delivered unchanged. Run
# E11's route kept 0.96 um further from the west edge than the frozen one, so its abstract is narrower.
PSS_SEARCH_ECO_VIEW_FILES = $(addprefix $(PSS_SEARCH_ECO_FINAL_RESULTS)/, \
    pss_search.lef pss_search_slow.lib pss_search_typ.lib pss_search_fast.lib)

pss_search-eco-views:
	test -s $(PSS_SEARCH_ECO_FINAL_RESULTS)/6_final.odb
	rm -f $(PSS_SEARCH_ECO_VIEW_FILES) $(PSS_SEARCH_ECO_FINAL_RESULTS)/pss_search_eco_abstract.lef
	for view in lef slow typ fast; do \
	    echo "pss_search-eco-views: $$view"; \
	    DESIGN_NAME=pss_search VIEW=$$view VIEW_SOURCE=$(PSS_SEARCH_ECO_FINAL_RESULTS)/6_final \
	    VIEW_DIR=$(PSS_SEARCH_ECO_FINAL_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -exit flow/common/write_views.tcl >$(PSS_SEARCH_ECO_FINAL_LOGS)/views_$$view.log 2>&1 \
	    || { tail -n 20 $(PSS_SEARCH_ECO_FINAL_LOGS)/views_$$view.log; exit 1; }; \
	done
	mv $(PSS_SEARCH_ECO_FINAL_RESULTS)/pss_search.lef $(PSS_SEARCH_ECO_FINAL_RESULTS)/pss_search_eco_abstract.lef
	$(PYTHON) scripts/lef_within.py --frozen $(PSS_SEARCH_RESULTS)/pss_search.lef \
	    --eco $(PSS_SEARCH_ECO_FINAL_RESULTS)/pss_search_eco_abstract.lef
	cp $(PSS_SEARCH_RESULTS)/pss_search.lef $(PSS_SEARCH_ECO_FINAL_RESULTS)/pss_search.lef
	ls -l $(PSS_SEARCH_ECO_VIEW_FILES)

# The fit check must pass on the frozen LEF against itself and on a narrower obstruction, and fail on E8's
# obstruction (0.48 um wider to the west) and on a pin moved to another layer.
PSS_SEARCH_LEF_SELFTEST = $(PSS_SEARCH_WORK)/lef_within_selftest

.PHONY: pss_search-lef-within-selftest
pss_search-lef-within-selftest:
	test -s $(PSS_SEARCH_RESULTS)/pss_search.lef
	rm -rf $(PSS_SEARCH_LEF_SELFTEST)
	mkdir -p $(PSS_SEARCH_LEF_SELFTEST)
	lef=$(PSS_SEARCH_RESULTS)/pss_search.lef; out=$(PSS_SEARCH_LEF_SELFTEST); \
	obs=$$(awk '/^ *OBS/ {f = 1} f && /RECT/ {print $$2; exit}' $$lef); \
	wide=$$(awk -v x=$$obs 'BEGIN {printf "%.3f", x - 0.48}'); narrow=$$(awk -v x=$$obs 'BEGIN {printf "%.3f", x + 0.96}'); \
	sed "s/RECT  $$obs /RECT  $$wide /" $$lef >$$out/wide.lef; \
	sed "s/RECT  $$obs /RECT  $$narrow /" $$lef >$$out/narrow.lef; \
	sed '0,/LAYER Metal4 ;/s//LAYER Metal3 ;/' $$lef >$$out/pin_layer.lef; \
	$(PYTHON) scripts/lef_within.py --frozen $$lef --eco $$lef || exit 1; \
	$(PYTHON) scripts/lef_within.py --frozen $$lef --eco $$out/narrow.lef || exit 1; \
	for bad in wide pin_layer; do \
	    $(PYTHON) scripts/lef_within.py --frozen $$lef --eco $$out/$$bad.lef; status=$$?; \
	    test $$status -eq 1 || { echo "pss_search-lef-within-selftest: $$bad gave exit $$status, not 1"; exit 1; }; \
	done
	@echo "pss_search-lef-within-selftest: the bad cases failed as expected"

# outline, pins and placement of the ECO database against the frozen one
PSS_SEARCH_ECO_COMPARE = openroad -python -no_splash -no_init -exit scripts/eco_compare.py

pss_search-eco-compare:
	status=0; \
	$(PSS_SEARCH_ECO_COMPARE) --frozen $(PSS_SEARCH_RESULTS)/6_final.odb --eco $(PSS_SEARCH_ECO_FINAL_RESULTS)/6_final.odb \
	    >$(PSS_SEARCH_ECO_FINAL_RESULTS)/eco_compare.txt 2>&1 || status=$$?; \
	cat $(PSS_SEARCH_ECO_FINAL_RESULTS)/eco_compare.txt; \
	exit $$status

# The comparison must pass on a database against itself and fail, on the check named, on a copy with one pin
# moved, one with 6% of the cells moved and one with a taller die. An unreadable database (exit 2) is no catch.
# It runs on the partition's placed database, which CI builds.
PSS_SEARCH_ECO_SELFTEST = $(PSS_SEARCH_WORK)/eco_compare_selftest
PSS_SEARCH_ECO_SELFTEST_ODB ?= $(PSS_SEARCH_RESULTS)/3_place.odb

pss_search-eco-compare-selftest:
	test -s $(PSS_SEARCH_ECO_SELFTEST_ODB)
	rm -rf $(PSS_SEARCH_ECO_SELFTEST)
	mkdir -p $(PSS_SEARCH_ECO_SELFTEST)
	openroad -python -no_splash -no_init -exit tests/flow/eco_compare_cases.py \
	    --odb $(PSS_SEARCH_ECO_SELFTEST_ODB) --out $(PSS_SEARCH_ECO_SELFTEST)
	$(PSS_SEARCH_ECO_COMPARE) --frozen $(PSS_SEARCH_ECO_SELFTEST_ODB) --eco $(PSS_SEARCH_ECO_SELFTEST_ODB) \
	    >$(PSS_SEARCH_ECO_SELFTEST)/same.log 2>&1 \
	    || { cat $(PSS_SEARCH_ECO_SELFTEST)/same.log; echo "pss_search-eco-compare-selftest: a database failed against itself"; exit 1; }
	for bad in pin_moved:pins cells_moved:placement outline:outline; do \
	    case=$${bad%%:*}; check=$${bad##*:}; \
	    $(PSS_SEARCH_ECO_COMPARE) --frozen $(PSS_SEARCH_ECO_SELFTEST_ODB) --eco $(PSS_SEARCH_ECO_SELFTEST)/$$case.odb \
	        >$(PSS_SEARCH_ECO_SELFTEST)/$$case.log 2>&1; status=$$?; \
	    grep "^FAIL" $(PSS_SEARCH_ECO_SELFTEST)/$$case.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL $$check:" $(PSS_SEARCH_ECO_SELFTEST)/$$case.log; then \
	        cat $(PSS_SEARCH_ECO_SELFTEST)/$$case.log; \
	        echo "pss_search-eco-compare-selftest: $$case gave exit $$status, not a failure of $$check"; exit 1; \
	    fi; \
	done
	@echo "pss_search-eco-compare-selftest: the bad cases failed as expected"

# Worst paths into each module's registers, frozen and with the ECO, each from its own sign-off extraction
# (run the two sign-offs first). The ECO should change only u_energy's paths and those it feeds.
PSS_SEARCH_MODULES = u_rotator u_reference u_lanes u_energy u_peaks u_port
PSS_SEARCH_ECO_PATHS = $(CURDIR)/build/eco_paths

.PHONY: pss_search-eco-paths
pss_search-eco-paths:
	mkdir -p $(PSS_SEARCH_ECO_PATHS)
	ODB=$(PSS_SEARCH_RESULTS)/6_final.odb SPEF_DIR=$(CURDIR)/build/signoff/pss_search/parasitics \
	    MODULES="$(PSS_SEARCH_MODULES)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_splash -exit scripts/module_paths.tcl >$(PSS_SEARCH_ECO_PATHS)/frozen.txt 2>&1
	ODB=$(PSS_SEARCH_ECO_FINAL_RESULTS)/6_final.odb SPEF_DIR=$(CURDIR)/build/signoff/pss_search_eco/parasitics \
	    MODULES="$(PSS_SEARCH_MODULES)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_splash -exit scripts/module_paths.tcl >$(PSS_SEARCH_ECO_PATHS)/eco.txt 2>&1
	grep -h -A3 "^module_paths:" $(PSS_SEARCH_ECO_PATHS)/frozen.txt $(PSS_SEARCH_ECO_PATHS)/eco.txt | grep -v "^--"
