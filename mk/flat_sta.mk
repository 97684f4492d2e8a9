# included by the main Makefile: include mk/flat_sta.mk

PYTHON ?= python3
# Sign-off's extraction of each level at each corner, with the netlist that it wrote. The flow's own SPEF is
# extracted once with the kit's capacitance, where sign-off's slow corner has 1.12 times it, and the worst top
# path of T15 ECO read 0.59 ns better with it (runs/g1_extraction_gap.rst).
FLAT_STA_TOP_NETLIST ?= $(EXTRACTION)/sync_top/layout/final.v
FLAT_STA_TOP_SPEF ?= $(EXTRACTION)/sync_top/parasitics/{pvt}.spef
FLAT_STA_TOP_ODB ?=
FLAT_STA_PARTITION_NETLIST ?= $(EXTRACTION)/pss_search/layout/final.v
FLAT_STA_PARTITION_SPEF ?= $(EXTRACTION)/pss_search/parasitics/{pvt}.spef
FLAT_STA_PARTITION_ODB ?=
FLAT_STA_INPUTS = $(foreach level,sync_top pss_search sync_top_pss_eco pss_search_eco, \
    $(if $(findstring $(EXTRACTION)/$(level)/,$(FLAT_STA_TOP_NETLIST) $(FLAT_STA_PARTITION_NETLIST)),$(EXTRACTION)/$(level).done))
FLAT_STA_OUT ?= $(CURDIR)/build/flatsta
FLAT_STA_JOBS ?= 3
# further options of scripts/flat_sta.py, for example --dev
FLAT_STA_OPTIONS ?=

FLAT_STA = $(PYTHON) scripts/flat_sta.py --jobs $(FLAT_STA_JOBS) \
    --top-netlist $(FLAT_STA_TOP_NETLIST) --top-spef '$(FLAT_STA_TOP_SPEF)' $(if $(FLAT_STA_TOP_ODB),--top-odb $(FLAT_STA_TOP_ODB)) \
    --partition-netlist $(FLAT_STA_PARTITION_NETLIST) --partition-spef '$(FLAT_STA_PARTITION_SPEF)' \
    $(if $(FLAT_STA_PARTITION_ODB),--partition-odb $(FLAT_STA_PARTITION_ODB)) $(FLAT_STA_OPTIONS)

.PHONY: flat-sta flat-sta-selftest

flat-sta: $(FLAT_STA_INPUTS)
	$(FLAT_STA) --out $(FLAT_STA_OUT)/run

# Each bad case must fail on its own tag, and the good case on none of them, so that a session that cannot run
# is not taken for a catch. The good case may still miss timing. The bad cases read the netlists that the good
# case used (with development data its placement parasitics too), and get no database, so that nothing is
# written or estimated in place of what was taken away.
FLAT_STA_SELFTEST = $(FLAT_STA_OUT)/selftest
FLAT_STA_TYP = $(subst {corner},typ,$(subst {pvt},typ_1p20V_25C,$(1)))
FLAT_STA_CASE = $(FLAT_STA) --modes func --corners typ --jobs 1
FLAT_STA_BAD_CASE = $(FLAT_STA_CASE) --top-odb $(FLAT_STA_SELFTEST)/none.odb --partition-odb $(FLAT_STA_SELFTEST)/none.odb \
    --top-netlist $$top --top-spef $$top_spef --partition-netlist $$partition
flat_sta_expect = grep -q "^FAIL func/typ $(2):" $(FLAT_STA_SELFTEST)/$(1).log \
    || { echo "flat-sta-selftest: $(1) did not fail on $(2)"; exit 1; }

flat-sta-selftest:
	rm -rf $(FLAT_STA_SELFTEST)
	mkdir -p $(FLAT_STA_SELFTEST)
	$(FLAT_STA_CASE) --out $(FLAT_STA_SELFTEST)/good >$(FLAT_STA_SELFTEST)/good.log 2>&1 || true
	sed -e '/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9]*\) /\1 bad_/' -e 's/^\*D_NET \([^*]\)/*D_NET bad_\1/' \
	    -e 's/^\*I \([^*]\)/*I bad_\1/' $(call FLAT_STA_TYP,$(FLAT_STA_PARTITION_SPEF)) >$(FLAT_STA_SELFTEST)/bad_names.spef
	awk '/^\*D_NET/ {count++; drop = count <= 5} !drop {print} /^\*END/ {drop = 0}' $(call FLAT_STA_TYP,$(FLAT_STA_PARTITION_SPEF)) \
	    >$(FLAT_STA_SELFTEST)/few_nets.spef
	top=$(FLAT_STA_SELFTEST)/good/netlists/top.v; test -f $$top || top=$(FLAT_STA_TOP_NETLIST); \
	top_spef=$(FLAT_STA_SELFTEST)/good/netlists/top_placement.spef; test -f $$top_spef || top_spef='$(FLAT_STA_TOP_SPEF)'; \
	partition=$(FLAT_STA_SELFTEST)/good/netlists/partition.v; test -f $$partition || partition=$(FLAT_STA_PARTITION_NETLIST); \
	sed 's/^module pss_search\b/module pss_search_removed/' $$partition >$(FLAT_STA_SELFTEST)/no_partition.v; \
	$(FLAT_STA_BAD_CASE) --out $(FLAT_STA_SELFTEST)/tight --extra-tcl tests/flat_sta/tight_clock.tcl \
	    >$(FLAT_STA_SELFTEST)/tight.log 2>&1 & \
	$(FLAT_STA_BAD_CASE) --out $(FLAT_STA_SELFTEST)/bad_names --partition-spef $(FLAT_STA_SELFTEST)/bad_names.spef \
	    >$(FLAT_STA_SELFTEST)/bad_names.log 2>&1 & \
	$(FLAT_STA_BAD_CASE) --out $(FLAT_STA_SELFTEST)/no_partition --partition-netlist $(FLAT_STA_SELFTEST)/no_partition.v \
	    >$(FLAT_STA_SELFTEST)/no_partition.log 2>&1; \
	$(FLAT_STA_BAD_CASE) --out $(FLAT_STA_SELFTEST)/few_nets --partition-spef $(FLAT_STA_SELFTEST)/few_nets.spef \
	    >$(FLAT_STA_SELFTEST)/few_nets.log 2>&1; \
	$(FLAT_STA_BAD_CASE) --out $(FLAT_STA_SELFTEST)/no_spef --partition-spef $(FLAT_STA_SELFTEST)/none.spef \
	    >$(FLAT_STA_SELFTEST)/no_spef.log 2>&1; \
	wait
	grep -v -e "^done" -e "^hold_" $(FLAT_STA_SELFTEST)/good/func_typ/results.txt >$(FLAT_STA_SELFTEST)/truncated.txt
	sed 's/^setup_wns .*/setup_wns nan/' $(FLAT_STA_SELFTEST)/good/func_typ/results.txt >$(FLAT_STA_SELFTEST)/garbled.txt
	for case in good truncated garbled; do \
	    results=$(FLAT_STA_SELFTEST)/$$case.txt; test $$case = good && results=$(FLAT_STA_SELFTEST)/good/func_typ/results.txt; \
	    $(PYTHON) scripts/flat_sta.py --modes func --corners typ --parse-only $$results \
	        >$(FLAT_STA_SELFTEST)/parsed_$$case.log 2>&1; \
	done; true
	grep -h "^FAIL\|^func/typ" $(FLAT_STA_SELFTEST)/*.log
	grep -q "^func/typ: setup" $(FLAT_STA_SELFTEST)/good.log \
	    || { echo "flat-sta-selftest: the good case has no timing"; exit 1; }
	if grep -E "^FAIL func/typ (missing_file|usage|liberty|netlist|black_box|spef|sdc|parse|tool|crossing):" \
	    $(FLAT_STA_SELFTEST)/good.log $(FLAT_STA_SELFTEST)/parsed_good.log; then \
	    echo "flat-sta-selftest: the good case failed on its inputs"; exit 1; fi
	$(call flat_sta_expect,tight,setup)
	$(call flat_sta_expect,tight,hold)
	$(call flat_sta_expect,no_partition,black_box)
	$(call flat_sta_expect,bad_names,spef)
	$(call flat_sta_expect,few_nets,spef)
	$(call flat_sta_expect,no_spef,missing_file)
	$(call flat_sta_expect,parsed_truncated,parse)
	$(call flat_sta_expect,parsed_garbled,parse)
	@echo "flat-sta-selftest: the bad cases failed as expected"
