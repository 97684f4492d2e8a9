# included by the main Makefile: include mk/netver.mk

# netlist checks: scan shift, four-state reset and broadcast latency
NETVER_WORK ?= $(CURDIR)/build/netver
NETVER_PARTITION_RESULTS ?= $(CURDIR)/build/pss_search/results/ihp-sg13g2/pss_search/base
NETVER_TOP_RESULTS ?= $(CURDIR)/build/sync_top/results/ihp-sg13g2/sync_top/base
NETVER_PARTITION_ODB ?= $(NETVER_PARTITION_RESULTS)/6_final.odb
NETVER_TOP_ODB ?= $(SYNC_TOP_FINAL_RESULTS)/6_final.odb
NETVER_PARTITION_NETLIST ?= $(NETVER_PARTITION_RESULTS)/1_2_yosys.v
NETVER_TOP_NETLIST ?= $(NETVER_TOP_RESULTS)/1_2_yosys.v
NETVER_OPENROAD = openroad -python -no_splash -no_init -exit
NETVER_WRITE_NETLIST = openroad -no_splash -no_init -exit scripts/netver/write_netlist.tcl

.PHONY: netver netver-scan netver-scan-partition netver-scan-top netver-xprop netver-xprop-final netver-latency \
    netver-assert netver-selftest

netver: netver-scan netver-xprop netver-latency

netver-scan: netver-scan-partition netver-scan-top

netver-scan-partition:
	$(NETVER_OPENROAD) scripts/netver/scan_shift.py --odb $(NETVER_PARTITION_ODB) --out $(NETVER_WORK)/scan/pss_search

netver-scan-top:
	$(NETVER_OPENROAD) scripts/netver/scan_shift.py --odb $(NETVER_TOP_ODB) --partition-odb $(NETVER_PARTITION_ODB) \
	    --out $(NETVER_WORK)/scan/sync_top

# the synthesized netlists by default; netver-xprop-final takes the final databases' netlists
netver-xprop:
	python3 scripts/netver/xprop_sim.py --netlist $(NETVER_TOP_NETLIST) --partition-netlist $(NETVER_PARTITION_NETLIST) \
	    --out $(NETVER_WORK)/xprop

netver-xprop-final:
	NETVER_ODB=$(NETVER_PARTITION_ODB) NETVER_NETLIST=$(NETVER_WORK)/xprop-final/pss_search.v $(NETVER_WRITE_NETLIST)
	NETVER_ODB=$(NETVER_TOP_ODB) NETVER_NETLIST=$(NETVER_WORK)/xprop-final/sync_top.v $(NETVER_WRITE_NETLIST)
	python3 scripts/netver/xprop_sim.py --netlist $(NETVER_WORK)/xprop-final/sync_top.v \
	    --partition-netlist $(NETVER_WORK)/xprop-final/pss_search.v --out $(NETVER_WORK)/xprop-final

netver-latency:
	$(NETVER_OPENROAD) scripts/netver/bc_latency.py --odb $(NETVER_TOP_ODB) --partition-odb $(NETVER_PARTITION_ODB)

# the latency assertions of bc_spine in one test of the bench, outside signoff
netver-assert:
	python3 scripts/netver/assert_run.py --out $(NETVER_WORK)/assert/good

# Each bad case must fail for the reason planted, and each good case pass, so that a check that cannot run is not
# taken for a catch. The bad cases: a scan netlist that skips one flop of chain 1, a top netlist without resets,
# a database with one more register ahead of u_search3, and RTL whose east copy is one cycle late.
NETVER_SELFTEST = $(NETVER_WORK)/selftest
netver-selftest: netver-scan-partition netver-xprop netver-latency netver-assert
	rm -rf $(NETVER_SELFTEST)
	mkdir -p $(NETVER_SELFTEST)
	$(NETVER_OPENROAD) scripts/netver/make_bad.py short-chain --odb $(NETVER_PARTITION_ODB) \
	    --out $(NETVER_SELFTEST)/short_chain.v
	if $(NETVER_OPENROAD) scripts/netver/scan_shift.py --odb $(NETVER_PARTITION_ODB) \
	    --netlist $(NETVER_SELFTEST)/short_chain.v --out $(NETVER_SELFTEST)/scan >$(NETVER_SELFTEST)/scan.log 2>&1; \
	    then echo "netver-selftest: the short chain passed"; exit 1; fi
	grep "^FAIL scan_shift: .* chain 1 of [0-9]* flops shows lag" $(NETVER_SELFTEST)/scan.log
	python3 scripts/netver/make_bad.py no-reset --netlist $(NETVER_TOP_NETLIST) --out $(NETVER_SELFTEST)/no_reset.v
	if python3 scripts/netver/xprop_sim.py --netlist $(NETVER_SELFTEST)/no_reset.v \
	    --partition-netlist $(NETVER_PARTITION_NETLIST) --out $(NETVER_SELFTEST)/xprop >$(NETVER_SELFTEST)/xprop.log 2>&1; \
	    then echo "netver-selftest: the top without resets passed"; exit 1; fi
	grep "^FAIL xprop: [1-9][0-9]* cycles with X or Z" $(NETVER_SELFTEST)/xprop.log
	$(NETVER_OPENROAD) scripts/netver/make_bad.py extra-stage --odb $(NETVER_TOP_ODB) \
	    --out $(NETVER_SELFTEST)/extra_stage.odb
	if $(NETVER_OPENROAD) scripts/netver/bc_latency.py --odb $(NETVER_SELFTEST)/extra_stage.odb \
	    --partition-odb $(NETVER_PARTITION_ODB) >$(NETVER_SELFTEST)/latency.log 2>&1; \
	    then echo "netver-selftest: the extra stage passed"; exit 1; fi
	grep "^FAIL bc_latency: .* 5 stages on" $(NETVER_SELFTEST)/latency.log
	python3 scripts/netver/make_bad.py late-east --rtl rtl/bc_spine.sv --out $(NETVER_SELFTEST)/bc_spine.sv
	if python3 scripts/netver/assert_run.py --replace rtl/bc_spine.sv=$(NETVER_SELFTEST)/bc_spine.sv \
	    --out $(NETVER_SELFTEST)/assert >$(NETVER_SELFTEST)/assert.log 2>&1; \
	    then echo "netver-selftest: the late east copy passed"; exit 1; fi
	grep "Assertion failed in .*u_bc_spine" $(NETVER_SELFTEST)/assert.log
	@echo "netver-selftest: the bad cases failed as expected"
