# included by the main Makefile: include mk/sync_top_pss_eco.mk

# The top with the partition's ECO. The ECO keeps the partition's LEF, so the top's final routed database
# (variant SYNC_TOP_FINAL_VARIANT, mk/sync_top.mk) needs no new floorplan or route. This stage reads it with the ECO partition's Liberty and
# GDS, repairs against sign-off's extraction only what then fails on paths through the partitions' pins and only
# by the slack lost against the same database read with the frozen views (flow/common/eco_repair.tcl,
# ECO_FROZEN_SLACKS; with no margin beyond sign-off's and with no port buffers added), routes again
# only the nets that the repair touched (none, if nothing failed there), and
# runs the flow's final report and GDS step, which merges the ECO partition's GDS, in a variant of its own.
# signoff/sync_top_pss_eco.toml reads it.
SYNC_TOP_PSS_ECO_VARIANT ?= pss_eco
SYNC_TOP_PSS_ECO_RESULTS = $(SYNC_TOP_WORK)/results/ihp-sg13g2/sync_top/$(SYNC_TOP_PSS_ECO_VARIANT)
SYNC_TOP_PSS_ECO_LOGS = $(SYNC_TOP_WORK)/logs/ihp-sg13g2/sync_top/$(SYNC_TOP_PSS_ECO_VARIANT)
SYNC_TOP_PSS_ECO_FOLDERS = $(foreach kind,results logs reports objects,$(SYNC_TOP_WORK)/$(kind)/ihp-sg13g2/sync_top/$(SYNC_TOP_PSS_ECO_VARIANT))
SYNC_TOP_PSS_ECO_RC = $(SYNC_TOP_WORK)/pss_eco_parasitics
SYNC_TOP_PSS_ECO_SETUP_MARGIN ?= 0
# hold is repaired only below this slack: the frozen top's hold paths stand as sign-off passed them
SYNC_TOP_PSS_ECO_HOLD_MARGIN ?= 0
# Slew and capacitance are not repaired (1 to repair them on the paths through the partitions' pins when the
# ECO's views add violations). On run T16 with E12 the ECO's views added violations, repair_design put 16 buffers
# on such paths (frozen misses among them), and the route of their 32 nets stood at 2,838 markers after three
# iterations, since the other nets keep their wires; the whole top routed again takes over an hour.
SYNC_TOP_PSS_ECO_REPAIR_DESIGN ?= 0
# the repair may change only cells on paths through these instances' pins (eco_repair.tcl, ECO_SCOPE_INSTS)
SYNC_TOP_PSS_ECO_SCOPE ?= u_search0 u_search1 u_search2 u_search3
# touched: only the nets whose pins the repair changed lose their wires; all: every wire, as in the top's own ECO
SYNC_TOP_PSS_ECO_REROUTE ?= touched
SYNC_TOP_PSS_ECO_VIEWS = $(addprefix $(PSS_SEARCH_ECO_FINAL_RESULTS)/, \
    pss_search.lef pss_search_slow.lib pss_search_typ.lib pss_search_fast.lib 6_final.gds)
SYNC_TOP_PSS_ECO_INPUTS = flow/common/eco_repair.tcl flow/sync_top/config.mk constraints/sync_top.sdc \
    mk/sync_top_pss_eco.mk signoff/sync_top.toml \
    $(SYNC_TOP_FINAL_RESULTS)/6_final.odb $(SYNC_TOP_FINAL_RESULTS)/6_final.sdc $(SYNC_TOP_PSS_ECO_VIEWS)
SYNC_TOP_PSS_ECO_STAMP = python3 scripts/stage_stamp.py --stamp $(SYNC_TOP_WORK)/stamps/$(SYNC_TOP_PSS_ECO_VARIANT) \
    --folders $(SYNC_TOP_PSS_ECO_FOLDERS) -- $(SYNC_TOP_PSS_ECO_INPUTS)
SYNC_TOP_PSS_ECO_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(SYNC_TOP_CONFIG) WORK_HOME=$(SYNC_TOP_WORK) FLOW_VARIANT=$(SYNC_TOP_PSS_ECO_VARIANT) \
    PSS_SEARCH_VIEWS=$(PSS_SEARCH_ECO_FINAL_RESULTS) SYNC_TOP_FLOORPLAN=$(SYNC_TOP_FLOORPLAN)
# the same database and extraction read with the frozen partition's views, for the misses that the top had
SYNC_TOP_PSS_ECO_FROZEN_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(SYNC_TOP_CONFIG) WORK_HOME=$(SYNC_TOP_WORK) FLOW_VARIANT=$(SYNC_TOP_PSS_ECO_VARIANT) \
    PSS_SEARCH_VIEWS=$(PSS_SEARCH_VIEWS) SYNC_TOP_FLOORPLAN=$(SYNC_TOP_FLOORPLAN)
SYNC_TOP_PSS_ECO_SPEF = slow $(SYNC_TOP_PSS_ECO_RC)/parasitics/slow_1p08V_125C.spef fast $(SYNC_TOP_PSS_ECO_RC)/parasitics/fast_1p32V_m40C.spef

.PHONY: sync_top-pss-eco sync_top-pss-eco-run sync_top-pss-eco-compare

sync_top-pss-eco: $(SYNC_TOP_FINAL_TARGET) pss_search-eco
	$(MAKE) pss_search-eco-views
	@if $(SYNC_TOP_PSS_ECO_STAMP:--stamp=current --stamp) && test -s $(SYNC_TOP_PSS_ECO_RESULTS)/6_final.gds; then \
	    echo "sync_top-pss-eco: kept"; \
	else \
	    $(MAKE) sync_top-pss-eco-run; \
	fi

sync_top-pss-eco-run:
	$(SYNC_TOP_PSS_ECO_STAMP:--stamp=sync --stamp)
	signoff run signoff/sync_top.toml --only parasitics -D variant=$(SYNC_TOP_FINAL_VARIANT) --out $(SYNC_TOP_PSS_ECO_RC)
	mkdir -p $(SYNC_TOP_PSS_ECO_FOLDERS)
	cp $(SYNC_TOP_FINAL_RESULTS)/6_final.odb $(SYNC_TOP_PSS_ECO_RESULTS)/eco_in.odb
	cp $(SYNC_TOP_FINAL_RESULTS)/6_final.sdc $(SYNC_TOP_PSS_ECO_RESULTS)/eco_in.sdc
	rm -f $(SYNC_TOP_PSS_ECO_RESULTS)/eco_frozen_slacks.txt
	$(SYNC_TOP_PSS_ECO_FROZEN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_3_eco_frozen \
	    ECO_SPEF="$(SYNC_TOP_PSS_ECO_SPEF)" ECO_SETUP_MARGIN=$(SYNC_TOP_PSS_ECO_SETUP_MARGIN) ECO_KEEP_RESET_TREE=1 \
	    ECO_SCOPE_INSTS="$(SYNC_TOP_PSS_ECO_SCOPE)" ECO_FROZEN_SLACKS_OUT=$(SYNC_TOP_PSS_ECO_RESULTS)/eco_frozen_slacks.txt
	test -s $(SYNC_TOP_PSS_ECO_RESULTS)/eco_frozen_slacks.txt
	$(SYNC_TOP_PSS_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SPEF="$(SYNC_TOP_PSS_ECO_SPEF)" \
	    ECO_SETUP_MARGIN=$(SYNC_TOP_PSS_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SYNC_TOP_PSS_ECO_HOLD_MARGIN) \
	    ECO_REPAIR_DESIGN=$(SYNC_TOP_PSS_ECO_REPAIR_DESIGN) \
	    ECO_REROUTE=$(SYNC_TOP_PSS_ECO_REROUTE) ECO_KEEP_RESET_TREE=1 \
	    ECO_SCOPE_INSTS="$(SYNC_TOP_PSS_ECO_SCOPE)" ECO_FROZEN_SLACKS=$(SYNC_TOP_PSS_ECO_RESULTS)/eco_frozen_slacks.txt
	grep -q "^eco_repair: done" $(SYNC_TOP_PSS_ECO_LOGS)/5_4_eco.log
	$(SYNC_TOP_PSS_ECO_ORFS) do-6_report
	$(SYNC_TOP_PSS_ECO_ORFS) do-gds
	ls -l $(SYNC_TOP_PSS_ECO_RESULTS)/6_final.odb $(SYNC_TOP_PSS_ECO_RESULTS)/6_final.gds
	$(SYNC_TOP_PSS_ECO_STAMP:--stamp=save --stamp)

# outline, pins and placement of the top with the partition's ECO against the top that sign-off passed
sync_top-pss-eco-compare:
	status=0; \
	$(PSS_SEARCH_ECO_COMPARE) --frozen $(SYNC_TOP_FINAL_RESULTS)/6_final.odb --eco $(SYNC_TOP_PSS_ECO_RESULTS)/6_final.odb \
	    >$(SYNC_TOP_PSS_ECO_RESULTS)/eco_compare.txt 2>&1 || status=$$?; \
	cat $(SYNC_TOP_PSS_ECO_RESULTS)/eco_compare.txt; \
	exit $$status
