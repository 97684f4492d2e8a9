# included by the main Makefile: include mk/sync_top.mk

SYNC_TOP_CONFIG := $(CURDIR)/flow/sync_top/config.mk
SYNC_TOP_WORK ?= $(CURDIR)/build/sync_top
SYNC_TOP_VARIANT ?= base
SYNC_TOP_RESULTS = $(SYNC_TOP_WORK)/results/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT)
SYNC_TOP_FLOORPLAN ?= $(SYNC_TOP_WORK)/floorplan
PSS_SEARCH_VIEWS ?= $(PSS_SEARCH_RESULTS)
OPENROAD_PYTHON = openroad -python -no_splash -no_init -exit

# Yosys's ABC hangs where TMPDIR is long.
SYNC_TOP_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(SYNC_TOP_CONFIG) WORK_HOME=$(SYNC_TOP_WORK) FLOW_VARIANT=$(SYNC_TOP_VARIANT) \
    PSS_SEARCH_VIEWS=$(PSS_SEARCH_VIEWS) SYNC_TOP_FLOORPLAN=$(SYNC_TOP_FLOORPLAN) \
    $(if $(SYNC_TOP_RTL),SYNC_TOP_RTL="$(SYNC_TOP_RTL)")

.PHONY: sync_top-views sync_top-floorplan sync_top-synth sync_top-place sync_top-cts sync_top-route sync_top-final \
    sync_top-outline sync_top-clean \
    check-floorplan check-floorplan-plan check-floorplan-selftest

sync_top-views:
	@for view in pss_search.lef pss_search_slow.lib pss_search_typ.lib pss_search_fast.lib; do \
	    test -s $(PSS_SEARCH_VIEWS)/$$view || { echo "sync_top: no $(PSS_SEARCH_VIEWS)/$$view, run make pss_search-views"; exit 1; }; \
	done

sync_top-floorplan: sync_top-views
	python3 flow/floorplan/floorplan.py --partition-lef $(PSS_SEARCH_VIEWS)/pss_search.lef --out $(SYNC_TOP_FLOORPLAN)

# Results are kept while the content of these inputs is unchanged, and rebuilt from synthesis when it changes.
SYNC_TOP_INPUTS = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sync_top.json"))["files"]))') \
    $(filter-out flow/common/eco_repair.tcl flow/common/eco_clock_push.tcl, \
        $(wildcard flow/sync_top/*.tcl flow/sync_top/*.mk flow/common/*.tcl flow/floorplan/*.py flow/floorplan/*.toml)) \
    constraints/sync_top.sdc \
    $(addprefix $(PSS_SEARCH_VIEWS)/,pss_search.lef pss_search_slow.lib pss_search_typ.lib pss_search_fast.lib)
SYNC_TOP_RUN_FOLDERS = $(foreach kind,results logs reports objects,$(SYNC_TOP_WORK)/$(kind)/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT))
SYNC_TOP_STAMP = python3 scripts/stage_stamp.py --stamp $(SYNC_TOP_WORK)/stamps/$(SYNC_TOP_VARIANT) \
    --folders $(SYNC_TOP_RUN_FOLDERS) -- $(SYNC_TOP_INPUTS)

sync_top-synth: sync_top-views
	$(SYNC_TOP_STAMP:--stamp=sync --stamp)
	$(SYNC_TOP_ORFS) synth
	$(SYNC_TOP_STAMP:--stamp=save --stamp)

sync_top-place: sync_top-synth sync_top-floorplan
	$(SYNC_TOP_STAMP:--stamp=sync --stamp)
	$(SYNC_TOP_ORFS) place
	$(SYNC_TOP_STAMP:--stamp=save --stamp)

sync_top-cts: sync_top-place
	$(SYNC_TOP_STAMP:--stamp=sync --stamp)
	$(SYNC_TOP_ORFS) cts
	$(SYNC_TOP_STAMP:--stamp=save --stamp)

sync_top-route: sync_top-cts
	$(SYNC_TOP_STAMP:--stamp=sync --stamp)
	$(SYNC_TOP_ORFS) route
	$(SYNC_TOP_STAMP:--stamp=save --stamp)

sync_top-final: sync_top-route
	$(SYNC_TOP_STAMP:--stamp=sync --stamp)
	$(SYNC_TOP_ORFS) finish
	$(SYNC_TOP_STAMP:--stamp=save --stamp)

# ECO stage: sign-off extracts the routed base database, flow/common/eco_repair.tcl repairs slew, capacitance,
# setup and hold against that extraction and routes the touched nets again, in a variant of its own, and the
# flow's final report and GDS steps go on from there.
SYNC_TOP_ECO_VARIANT ?= eco
SYNC_TOP_ECO_RESULTS = $(SYNC_TOP_WORK)/results/ihp-sg13g2/sync_top/$(SYNC_TOP_ECO_VARIANT)
# The stage runs twice: the second pass starts from the first pass's result and its own extraction, on which the
# first pass's new and rerouted nets have real wires.
SYNC_TOP_ECO2_VARIANT ?= eco2
# The variant that holds the top's final database, which sign-off, the top with the partition's ECO, the
# extraction, the hand-off and the project's own checks read: $(SYNC_TOP_ECO2_VARIANT), after the ECO stage's
# two passes, each of which repairs the misses left against sign-off's extraction and routes only the touched
# nets. signoff/sync_top.toml's variant must name the same variant.
SYNC_TOP_FINAL_VARIANT ?= $(SYNC_TOP_ECO2_VARIANT)
SYNC_TOP_FINAL_RESULTS ?= $(SYNC_TOP_WORK)/results/ihp-sg13g2/sync_top/$(SYNC_TOP_FINAL_VARIANT)
# builds the top's final database
SYNC_TOP_FINAL_TARGET = $(if $(filter $(SYNC_TOP_VARIANT),$(SYNC_TOP_FINAL_VARIANT)),sync_top-final,$(if \
    $(filter $(SYNC_TOP_ECO_VARIANT),$(SYNC_TOP_FINAL_VARIANT)),sync_top-eco,sync_top-eco2))
SYNC_TOP_ECO_FOLDERS = $(foreach kind,results logs reports objects,$(SYNC_TOP_WORK)/$(kind)/ihp-sg13g2/sync_top/$(SYNC_TOP_ECO_VARIANT))
SYNC_TOP_ECO_RC = $(SYNC_TOP_WORK)/eco_parasitics
# the stage has no extraction of the nets that it makes
SYNC_TOP_ECO_SETUP_MARGIN ?= 0.12
# The buffer of the clock push (flow/common/eco_clock_push.tcl) and the sources of the paths whose capture
# registers it serves. Input-port captures are pushed in the second pass only: the first reads the paths of a port
# buffer that it moves on their old wires, and pushed 79 registers in the first try of run T22, where the
# extraction of the second pass asked for about 30. Captures of SRAM and partition outputs are pushed in both
# passes, so that the second reads the first pass's push nets with their wires: an SRAM's clock joins the nearest
# register-tree leaf, and bank 8's reaches the macro about 0.8 ns after its capture registers' clock.
SYNC_TOP_ECO_CLOCK_PUSH ?= sg13g2_buf_2
SYNC_TOP_ECO_CLOCK_PUSH_SOURCES ?= macros
SYNC_TOP_ECO2_CLOCK_PUSH ?= sg13g2_buf_2
SYNC_TOP_ECO2_CLOCK_PUSH_SOURCES ?= ports macros
SYNC_TOP_ECO_CLOCK_PUSH_ROUNDS ?= 3
# Every pin over its slew limit on the stage's extraction gets a larger driver, not only macro inputs: the seed
# broadcast to the east partitions runs 3.3 mm from one buffer.
SYNC_TOP_ECO_SLEW_SIZING ?= all
# The second pass extracts its routed result again and sizes the drivers of pins then over their slew limit,
# since the nets that it makes have no extraction before its route.
SYNC_TOP_ECO_ROUTED_SLEW_CHECK ?= 0
SYNC_TOP_ECO2_ROUTED_SLEW_CHECK ?= 1
# Hold is repaired on sign-off's extraction here, so a small margin is enough: T16's base, repaired to 0.1 ns on
# the flow's estimates, missed by 1.7 ps at fast in sign-off.
SYNC_TOP_ECO_HOLD_MARGIN ?= 0.045
# The push nets have no extraction in the stage, which reads the scan paths into pushed registers too early:
# run T22's second pass, repaired to 0.045 ns, gave +0.0358 ns at fast in sign-off.
SYNC_TOP_ECO2_HOLD_MARGIN ?= 0.065
# The base meets slew and capacitance in sign-off, so repair_design stays off here: with it, T20's stage added
# 60 buffers for its own margins and ended with 34 slew pins of up to 5.06 ns after the touched route.
SYNC_TOP_ECO_REPAIR_DESIGN ?= 0
# touched: only the nets whose cells changed lose their wires, with the access-point guides that made the
# partition's touched route work (run E13); all: every wire goes (T16: not finished after 1 hour 38 minutes).
SYNC_TOP_ECO_REROUTE ?= touched
# rpt_ready's 3.6 ns budget leaves no room for the 0.4 ns that its driving cell loses into a long wire (run T21:
# its buffer 941 um from the pin, 40 setup misses); the scan inputs' buffers stand far from their pins too, but
# drive shift paths at 25 MHz.
SYNC_TOP_ECO_PORT_BUFFER_PORTS ?= rpt_ready
SYNC_TOP_ECO_STAMP = python3 scripts/stage_stamp.py --stamp $(SYNC_TOP_WORK)/stamps/$(SYNC_TOP_ECO_VARIANT) \
    --folders $(SYNC_TOP_ECO_FOLDERS) -- $(SYNC_TOP_INPUTS) flow/common/eco_repair.tcl flow/common/eco_clock_push.tcl \
    mk/sync_top.mk \
    $(SYNC_TOP_RESULTS)/6_final.odb
SYNC_TOP_ECO_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(SYNC_TOP_CONFIG) WORK_HOME=$(SYNC_TOP_WORK) FLOW_VARIANT=$(SYNC_TOP_ECO_VARIANT) \
    PSS_SEARCH_VIEWS=$(PSS_SEARCH_VIEWS) SYNC_TOP_FLOORPLAN=$(SYNC_TOP_FLOORPLAN)

.PHONY: sync_top-eco sync_top-eco2 sync_top-eco-step
sync_top-eco: sync_top-final
	$(MAKE) sync_top-eco-step

# the second pass, from the first pass's result
sync_top-eco2: sync_top-eco
	$(MAKE) sync_top-eco-step SYNC_TOP_VARIANT=$(SYNC_TOP_ECO_VARIANT) SYNC_TOP_ECO_VARIANT=$(SYNC_TOP_ECO2_VARIANT) \
	    SYNC_TOP_ECO_CLOCK_PUSH=$(SYNC_TOP_ECO2_CLOCK_PUSH) SYNC_TOP_ECO_CLOCK_PUSH_SOURCES="$(SYNC_TOP_ECO2_CLOCK_PUSH_SOURCES)" \
	    SYNC_TOP_ECO_HOLD_MARGIN=$(SYNC_TOP_ECO2_HOLD_MARGIN) SYNC_TOP_ECO_ROUTED_SLEW_CHECK=$(SYNC_TOP_ECO2_ROUTED_SLEW_CHECK)

# one pass from SYNC_TOP_VARIANT's final database into SYNC_TOP_ECO_VARIANT, kept while its inputs are unchanged
sync_top-eco-step:
	@if $(SYNC_TOP_ECO_STAMP:--stamp=current --stamp) && test -s $(SYNC_TOP_ECO_RESULTS)/6_final.gds; then \
	    echo "sync_top-eco: $(SYNC_TOP_ECO_VARIANT) kept"; \
	else \
	    $(MAKE) sync_top-eco-run; \
	fi

.PHONY: sync_top-eco-run
sync_top-eco-run:
	$(SYNC_TOP_ECO_STAMP:--stamp=sync --stamp)
	signoff run signoff/sync_top.toml --only parasitics -D variant=$(SYNC_TOP_VARIANT) --out $(SYNC_TOP_ECO_RC)
	mkdir -p $(SYNC_TOP_ECO_FOLDERS)
	cp $(SYNC_TOP_RESULTS)/6_final.odb $(SYNC_TOP_ECO_RESULTS)/eco_in.odb
	cp $(SYNC_TOP_RESULTS)/6_final.sdc $(SYNC_TOP_ECO_RESULTS)/eco_in.sdc
	$(SYNC_TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SPEF="slow $(SYNC_TOP_ECO_RC)/parasitics/slow_1p08V_125C.spef fast $(SYNC_TOP_ECO_RC)/parasitics/fast_1p32V_m40C.spef" \
	    ECO_SETUP_MARGIN=$(SYNC_TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SYNC_TOP_ECO_HOLD_MARGIN) \
	    ECO_PORT_BUFFERS=1 ECO_REROUTE=$(SYNC_TOP_ECO_REROUTE) ECO_KEEP_RESET_TREE=1 \
	    ECO_PORT_BUFFER_PORTS="$(SYNC_TOP_ECO_PORT_BUFFER_PORTS)" ECO_PORT_BUFFER_DISTANCE=100 ECO_SLEW_SIZING=$(SYNC_TOP_ECO_SLEW_SIZING) \
	    ECO_CLOCK_PUSH=$(SYNC_TOP_ECO_CLOCK_PUSH) ECO_CLOCK_PUSH_ROUNDS=$(SYNC_TOP_ECO_CLOCK_PUSH_ROUNDS) \
	    ECO_CLOCK_PUSH_SOURCES="$(SYNC_TOP_ECO_CLOCK_PUSH_SOURCES)" ECO_ROUTED_SLEW_CHECK=$(SYNC_TOP_ECO_ROUTED_SLEW_CHECK) \
	    ECO_REPAIR_DESIGN=$(SYNC_TOP_ECO_REPAIR_DESIGN)
	grep -q "^eco_repair: done" $(SYNC_TOP_WORK)/logs/ihp-sg13g2/sync_top/$(SYNC_TOP_ECO_VARIANT)/5_4_eco.log
	$(SYNC_TOP_ECO_ORFS) do-6_report
	$(SYNC_TOP_ECO_ORFS) do-gds
	# the final report writes no constraints here, and the next stages read them by the final name
	cp $(SYNC_TOP_ECO_RESULTS)/6_1_fill.sdc $(SYNC_TOP_ECO_RESULTS)/6_final.sdc
	ls -l $(SYNC_TOP_ECO_RESULTS)/6_final.odb $(SYNC_TOP_ECO_RESULTS)/6_final.gds $(SYNC_TOP_ECO_RESULTS)/6_final.sdc
	$(SYNC_TOP_ECO_STAMP:--stamp=save --stamp)

# Estimate calibration: each layer's parasitics fitted to the extraction of the routed top of SYNC_TOP_VARIANT,
# written to flow/sync_top/rc_calibrated.tcl, which the next build reads. RC_RUN names the run in its header.
SYNC_TOP_RC_OUT = $(SYNC_TOP_WORK)/rc_calibrate
RC_RUN ?= $(SYNC_TOP_VARIANT)
RC_METHOD ?= direct
.PHONY: sync_top-rc-calibrate
sync_top-rc-calibrate:
	openroad -python -no_splash -no_init -exit scripts/rc_calibrate.py -- --grt-odb $(SYNC_TOP_RESULTS)/5_1_grt.odb \
	    --final-odb $(SYNC_TOP_RESULTS)/6_final.odb --spef $(SYNC_TOP_RESULTS)/6_final.spef \
	    --sdc $(SYNC_TOP_RESULTS)/6_1_fill.sdc --rc-tcl flow/common/ihp_signoff_rc.tcl --method $(RC_METHOD) \
	    --lib-slow $(PSS_SEARCH_VIEWS)/pss_search_slow.lib --lib-fast $(PSS_SEARCH_VIEWS)/pss_search_fast.lib \
	    --out $(SYNC_TOP_RC_OUT)
	{ echo "# generated by make sync_top-rc-calibrate (scripts/rc_calibrate.py, --method $(RC_METHOD)) from run $(RC_RUN)"; \
	    sed -e 's|$(abspath $(SYNC_TOP_WORK))|build/sync_top|g' $(SYNC_TOP_RC_OUT)/rc_calibrated.tcl; } >flow/sync_top/rc_calibrated.tcl

# reads the cell area from the floorplan stage, so run it after sync_top-place
sync_top-outline:
	python3 flow/floorplan/outline.py --partition-lef $(PSS_SEARCH_VIEWS)/pss_search.lef \
	    --floorplan-log $(SYNC_TOP_WORK)/logs/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT)/2_2_floorplan_macro.log

# nets between the two sides of sram row b that do not pass through its bay, with the slack of any that is
# not between registers (ROW_STAGE 3_place, 4_cts or 5_1_grt of SYNC_TOP_VARIANT)
ROW_STAGE ?= 3_place
.PHONY: row-crossings
row-crossings:
	$(SYNC_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/row_crossings.tcl RUN_LOG_NAME_STEM=row_crossings_$(ROW_STAGE) \
	    ROW_DB=$(ROW_STAGE).odb ROW_SDC=$(ROW_STAGE).sdc ROW_FLOORPLAN=$(SYNC_TOP_FLOORPLAN)/floorplan.json
	grep -q "^row_crossings: .* nets, " $(SYNC_TOP_WORK)/logs/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT)/row_crossings_$(ROW_STAGE).log

# partition checks
PARTITION_CHECK_ARGS = --partition-odb $(PSS_SEARCH_RESULTS)/3_place.odb \
    --partition-floorplan $(PSS_SEARCH_RESULTS)/2_1_floorplan.odb --partition-config $(PSS_SEARCH_CONFIG)

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(SYNC_TOP_RESULTS)/3_place.odb \
	    --config $(SYNC_TOP_CONFIG) $(PARTITION_CHECK_ARGS)

# before the top is placed: the placed partition, the settings and the generated floorplan
check-floorplan-plan: sync_top-floorplan
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(SYNC_TOP_FLOORPLAN)/floorplan.json \
	    --partition-lef $(PSS_SEARCH_VIEWS)/pss_search.lef --config $(SYNC_TOP_CONFIG) $(PARTITION_CHECK_ARGS)

# The bad cases must fail on the expected checks, and the good ones pass, so that a check that cannot run is
# not taken for a catch. The bad plan turns row b around and widens the plain channels.
SELFTEST = $(SYNC_TOP_WORK)/selftest
CASES_DIR = tests/cases/floorplan
CHECK_CASE = $(OPENROAD_PYTHON) scripts/check_floorplan.py --partition-config $(CASES_DIR)/partition.mk
GOOD_PARTITION = --partition-odb $(SELFTEST)/partition.odb --partition-floorplan $(SELFTEST)/partition.odb
BAD_PARTITION = --partition-odb $(SELFTEST)/partition_bad.odb --partition-floorplan $(SELFTEST)/partition_bad.odb
check-floorplan-selftest:
	rm -rf $(SELFTEST)
	python3 flow/floorplan/floorplan.py --partition-lef $(CASES_DIR)/pss_search.lef --out $(SELFTEST)/floorplan
	mkdir -p $(SELFTEST)/bad_floorplan
	sed -e 's/^row_b = "MX"/row_b = "R0"/' -e 's/^plain_channel = 40.0/plain_channel = 80.0/' \
	    flow/floorplan/plan.toml >$(SELFTEST)/bad_floorplan/plan.toml
	python3 flow/floorplan/floorplan.py --partition-lef $(CASES_DIR)/pss_search.lef \
	    --plan $(SELFTEST)/bad_floorplan/plan.toml --out $(SELFTEST)/bad_floorplan
	CASES=$(SELFTEST) CASE=partition openroad -no_splash -no_init -exit $(CASES_DIR)/make_cases.tcl
	CASES=$(SELFTEST) CASE=top openroad -no_splash -no_init -exit $(CASES_DIR)/make_cases.tcl
	$(CHECK_CASE) --odb $(SELFTEST)/good.odb --config $(CASES_DIR)/good.mk $(GOOD_PARTITION)
	$(CHECK_CASE) --floorplan $(SELFTEST)/floorplan/floorplan.json --partition-lef $(CASES_DIR)/pss_search.lef \
	    --config $(CASES_DIR)/good.mk $(GOOD_PARTITION)
	if $(CHECK_CASE) --odb $(SELFTEST)/bad.odb --config $(CASES_DIR)/bad.mk $(GOOD_PARTITION) \
	    >$(SELFTEST)/bad.log 2>&1; then echo "check-floorplan-selftest: the bad top passed"; exit 1; fi
	if $(CHECK_CASE) --floorplan $(SELFTEST)/bad_floorplan/floorplan.json --config $(CASES_DIR)/good.mk $(BAD_PARTITION) \
	    >$(SELFTEST)/bad_plan.log 2>&1; then echo "check-floorplan-selftest: the bad plan passed"; exit 1; fi
	grep "^FAIL" $(SELFTEST)/bad.log $(SELFTEST)/bad_plan.log
	for check in pins routing_layers scan_chains; do \
	    grep -q "^FAIL $$check:" $(SELFTEST)/bad.log || { echo "check-floorplan-selftest: $$check passed on the bad top"; exit 1; }; \
	done
	for check in partition_pins partition_scan_swap utilization_partition partition_scan_chains \
	    sram_orientation sram_pin_edges plain_channels; do \
	    grep -q "^FAIL $$check:" $(SELFTEST)/bad_plan.log || { echo "check-floorplan-selftest: $$check passed on the bad plan"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: the bad cases failed as expected"

sync_top-clean:
	rm -rf $(SYNC_TOP_RESULTS) $(SYNC_TOP_WORK)/logs/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT) \
	    $(SYNC_TOP_WORK)/reports/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT) \
	    $(SYNC_TOP_WORK)/objects/ihp-sg13g2/sync_top/$(SYNC_TOP_VARIANT)
