# included by the main Makefile: include mk/eco_rtl.mk

ECO_PATCH := eco/saturating_sum.patch
ECO_SRC := build/eco/src
ECO_OUT := build/eco
ECO_JOBS ?= 2

.PHONY: eco-src eco-src-selftest eco-lint eco-model-test eco-unit eco-unit-frozen eco-bench eco-bench-frozen eco-bench-frozen-selftest \
    eco-function

# Outside a git repository git apply works as patch does, but with no fuzz, so a hunk that no longer matches
# the frozen files stops here. Inside a checkout whose build folder is a plain folder, git apply would find the
# checkout and skip every path outside the current folder without an error, so the search stops at build/eco.
ECO_APPLY = GIT_CEILING_DIRECTORIES=$(abspath $(ECO_OUT)) git apply
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model scripts $(ECO_SRC)/
	cd $(ECO_SRC) && $(ECO_APPLY) --verbose $(CURDIR)/$(ECO_PATCH)
	grep -q "saturat" $(ECO_SRC)/rtl/energy_comb.sv

# a copy whose energy_comb.sv differs in one context line must refuse the patch
eco-src-selftest:
	rm -rf $(ECO_OUT)/src-selftest
	mkdir -p $(ECO_OUT)/src-selftest
	cp -r rtl tb tests model scripts $(ECO_OUT)/src-selftest/
	sed -i "s/non-coherent sum, wraps at SUM_WIDTH bits/non-coherent sum/" $(ECO_OUT)/src-selftest/rtl/energy_comb.sv
	cd $(ECO_OUT)/src-selftest && if $(ECO_APPLY) $(CURDIR)/$(ECO_PATCH); then \
	    echo "eco-src-selftest: the patch applied to a changed energy_comb.sv"; exit 1; \
	fi
	rm -rf $(ECO_OUT)/src-selftest
	echo "eco-src-selftest: a changed energy_comb.sv refuses the patch, as expected"

# the main lint on the copy's RTL
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/sync_top_eco.json'))['files']))")

eco-lint: eco-src
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module sync_top \
	    tests/unit/sync_top/lint.vlt $(ECO_RTL) $(SRAM_MODELS) tests/unit/sync_top/sg13g2_slgcp_1.v
	yosys -q -p "read_liberty -lib $(LINT_LIBS); read_slang $(ECO_RTL); hierarchy -top sync_top; proc; check -assert"

eco-model-test: eco-src
	cd $(ECO_SRC) && $(if $(findstring /,$(PYTHON)),$(abspath $(PYTHON)),$(PYTHON)) -m pytest tests/model -q

eco-unit: eco-src
	$(PYTHON) $(ECO_SRC)/tests/unit/pss_search/run.py --rtl $(ECO_SRC)/rtl --out $(ECO_OUT)/unit/pss_search
	$(PYTHON) $(ECO_SRC)/tests/unit/pss_search/energy_comb.py --rtl $(ECO_SRC)/rtl --out $(ECO_OUT)/unit/energy_comb

# the energy_comb bench against the frozen RTL, which must fail on the sums past 2^18
eco-unit-frozen: eco-src
	if $(PYTHON) $(ECO_SRC)/tests/unit/pss_search/energy_comb.py --rtl rtl --out $(ECO_OUT)/unit/energy_comb_frozen \
	    >$(ECO_OUT)/unit/energy_comb_frozen.log 2>&1; then \
	    cat $(ECO_OUT)/unit/energy_comb_frozen.log; \
	    echo "eco-unit-frozen: the frozen energy_comb passed the saturation cases"; exit 1; \
	fi
	grep -q "^UNIT FAIL" $(ECO_OUT)/unit/energy_comb_frozen.log \
	    || { cat $(ECO_OUT)/unit/energy_comb_frozen.log; echo "eco-unit-frozen: the bench did not run to its verdict"; exit 1; }
	grep -E "^(strong|limit|random|reachable):" $(ECO_OUT)/unit/energy_comb_frozen.log
	grep -q "^limit: .* FAIL" $(ECO_OUT)/unit/energy_comb_frozen.log
	echo "eco-unit-frozen: the frozen energy_comb fails the saturation cases, as expected"

# the frozen runs and the strong-cell run, which the twelve-run limit of one bench keeps apart
eco-bench: eco-src
	status=0; \
	signoff run signoff/sync_top_eco_rtl.toml --only lock,design,bench -j $(ECO_JOBS) \
	    --out $(ECO_OUT)/signoff/bench || status=1; \
	signoff run signoff/sync_top_eco_rtl.toml -D rtl=eco_strong --only lock,design,bench -j $(ECO_JOBS) \
	    --out $(ECO_OUT)/signoff/bench-strong || status=1; \
	exit $$status

# The strong-cell run on the frozen RTL passes only when it fails on a peak word. The RTL is copied, so that
# the self-test below can plant a sum that wraps at 2^15 in the same place.
ECO_FROZEN_RUN = \
	signoff run signoff/sync_top_eco_rtl.toml -D rtl=eco_frozen --only lock,design,bench -j $(ECO_JOBS) \
	    --out $(ECO_OUT)/signoff/$(1) >$(ECO_OUT)/$(1).log 2>&1; \
	grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" $(ECO_OUT)/$(1).log; \
	$(PYTHON) scripts/check_expected_failure.py $(ECO_OUT)/signoff/$(1)

eco-bench-frozen: eco-src
	rm -rf $(ECO_OUT)/frozen
	mkdir -p $(ECO_OUT)/frozen
	cp -r rtl $(ECO_OUT)/frozen/
	$(call ECO_FROZEN_RUN,bench-frozen)

eco-bench-frozen-selftest: eco-src
	rm -rf $(ECO_OUT)/frozen
	mkdir -p $(ECO_OUT)/frozen
	cp -r rtl $(ECO_OUT)/frozen/
	sed -i "s/assign sum_next\[pss\] = sums\[pss\]\[lane_k\] + SUM_WIDTH'(energy\[pss\]);/assign sum_next[pss] = SUM_WIDTH'(15'(sums[pss][lane_k] + SUM_WIDTH'(energy[pss])));/" \
	    $(ECO_OUT)/frozen/rtl/energy_comb.sv
	grep -q "SUM_WIDTH'(15'(" $(ECO_OUT)/frozen/rtl/energy_comb.sv
	$(call ECO_FROZEN_RUN,bench-planted)
	rm -rf $(ECO_OUT)/frozen

# bench, coverage and mutants of the patched partition, at its own level as in its sign-off
eco-function: eco-src
	signoff run signoff/pss_search_eco_rtl.toml --only lock,design,bench,coverage,mutants -j $(ECO_JOBS) \
	    --out $(ECO_OUT)/signoff/function
