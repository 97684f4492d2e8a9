# included by the main Makefile after mk/handoff.mk: include mk/clock_report.mk

# clock insertion delay and skew of the signed-off levels, from sign-off's extraction of each
CLOCK_REPORT_OUT ?= $(CURDIR)/build/clock_report
CLOCK_REPORT_JOBS ?= 2
CLOCK_REPORT_TOP_NETLIST ?= $(EXTRACTION)/sync_top/layout/final.v
CLOCK_REPORT_TOP_SPEF ?= $(EXTRACTION)/sync_top/parasitics/{pvt}.spef
CLOCK_REPORT_PARTITION_NETLIST ?= $(EXTRACTION)/pss_search/layout/final.v
CLOCK_REPORT_PARTITION_SPEF ?= $(EXTRACTION)/pss_search/parasitics/{pvt}.spef
CLOCK_REPORT_PARTITION_LIBERTY ?= $(PSS_SEARCH_RESULTS)/pss_search_{corner}.lib
CLOCK_REPORT_INPUTS = $(if $(filter $(EXTRACTION)/%,$(CLOCK_REPORT_TOP_NETLIST)),$(EXTRACTION)/sync_top.done) \
    $(if $(filter $(EXTRACTION)/%,$(CLOCK_REPORT_PARTITION_NETLIST)),$(EXTRACTION)/pss_search.done)

CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --jobs $(CLOCK_REPORT_JOBS) \
    --top-netlist $(CLOCK_REPORT_TOP_NETLIST) --top-spef '$(CLOCK_REPORT_TOP_SPEF)' \
    --partition-netlist $(CLOCK_REPORT_PARTITION_NETLIST) --partition-spef '$(CLOCK_REPORT_PARTITION_SPEF)' \
    --partition-liberty '$(CLOCK_REPORT_PARTITION_LIBERTY)'

.PHONY: clock-report clock-report-selftest

clock-report: $(CLOCK_REPORT_INPUTS)
	$(CLOCK_REPORT) --out $(CLOCK_REPORT_OUT)/run

# The good case must pass at typical in every scope, and each bad case fail on its own tag: no clock, a
# partition instance renamed, five nets of the top's SPEF left out, no SPEF file, a view without its clock
# tree path, and a flat netlist without the partition's module.
CLOCK_REPORT_SELFTEST = $(CLOCK_REPORT_OUT)/selftest
CLOCK_REPORT_CASE = $(CLOCK_REPORT) --corners typ
CLOCK_REPORT_BAD_CASE = $(CLOCK_REPORT_CASE) --scopes top --jobs 1
CLOCK_REPORT_TYP_SPEF = $(subst {corner},typ,$(subst {pvt},typ_1p20V_25C,$(CLOCK_REPORT_TOP_SPEF)))
CLOCK_REPORT_TYP_LIBERTY = $(subst {corner},typ,$(CLOCK_REPORT_PARTITION_LIBERTY))
clock_report_expect = grep -q "^FAIL typ/$(2) $(3):" $(CLOCK_REPORT_SELFTEST)/$(1).log \
    || { echo "clock-report-selftest: $(1) did not fail on $(3)"; exit 1; }

clock-report-selftest: $(CLOCK_REPORT_INPUTS)
	rm -rf $(CLOCK_REPORT_SELFTEST)
	mkdir -p $(CLOCK_REPORT_SELFTEST)
	sed 's/^\( *pss_search \)u_search2 (/\1u_search_renamed (/' $(CLOCK_REPORT_TOP_NETLIST) \
	    >$(CLOCK_REPORT_SELFTEST)/renamed.v
	awk '/^\*D_NET/ {count++; drop = count > 100 && count <= 105} !drop {print} /^\*END/ {drop = 0}' \
	    $(CLOCK_REPORT_TYP_SPEF) >$(CLOCK_REPORT_SELFTEST)/few_nets.spef
	sed 's/_clock_tree_path/_clock_tree_path_removed/' $(CLOCK_REPORT_TYP_LIBERTY) \
	    >$(CLOCK_REPORT_SELFTEST)/no_tree_typ.lib
	sed 's/^module pss_search\b/module pss_search_removed/' $(CLOCK_REPORT_PARTITION_NETLIST) \
	    >$(CLOCK_REPORT_SELFTEST)/no_partition.v
	$(CLOCK_REPORT_CASE) --out $(CLOCK_REPORT_SELFTEST)/good >$(CLOCK_REPORT_SELFTEST)/good.log 2>&1 || true
	$(CLOCK_REPORT_BAD_CASE) --out $(CLOCK_REPORT_SELFTEST)/no_clock --sdc tests/clock_report/no_clock.sdc \
	    >$(CLOCK_REPORT_SELFTEST)/no_clock.log 2>&1 || true
	$(CLOCK_REPORT_BAD_CASE) --out $(CLOCK_REPORT_SELFTEST)/renamed --top-netlist $(CLOCK_REPORT_SELFTEST)/renamed.v \
	    >$(CLOCK_REPORT_SELFTEST)/renamed.log 2>&1 || true
	$(CLOCK_REPORT_BAD_CASE) --out $(CLOCK_REPORT_SELFTEST)/few_nets --top-spef $(CLOCK_REPORT_SELFTEST)/few_nets.spef \
	    >$(CLOCK_REPORT_SELFTEST)/few_nets.log 2>&1 || true
	$(CLOCK_REPORT_BAD_CASE) --out $(CLOCK_REPORT_SELFTEST)/no_spef --top-spef $(CLOCK_REPORT_SELFTEST)/none.spef \
	    >$(CLOCK_REPORT_SELFTEST)/no_spef.log 2>&1 || true
	$(CLOCK_REPORT_BAD_CASE) --out $(CLOCK_REPORT_SELFTEST)/no_tree \
	    --partition-liberty '$(CLOCK_REPORT_SELFTEST)/no_tree_{corner}.lib' >$(CLOCK_REPORT_SELFTEST)/no_tree.log 2>&1 || true
	$(CLOCK_REPORT_CASE) --scopes flat --jobs 1 --out $(CLOCK_REPORT_SELFTEST)/no_partition \
	    --partition-netlist $(CLOCK_REPORT_SELFTEST)/no_partition.v >$(CLOCK_REPORT_SELFTEST)/no_partition.log 2>&1 || true
	grep -h "^FAIL" $(CLOCK_REPORT_SELFTEST)/*.log
	grep -q "^clock-report: done" $(CLOCK_REPORT_SELFTEST)/good.log \
	    || { echo "clock-report-selftest: the good case failed"; exit 1; }
	$(call clock_report_expect,no_clock,top,clock)
	$(call clock_report_expect,renamed,top,partition_pin)
	$(call clock_report_expect,few_nets,top,spef)
	$(call clock_report_expect,no_spef,top,missing_file)
	$(call clock_report_expect,no_tree,view,view)
	$(call clock_report_expect,no_partition,flat,black_box)
	@echo "clock-report-selftest: the bad cases failed as expected"
