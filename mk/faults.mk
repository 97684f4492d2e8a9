# included by the main Makefile: the port-fault benches of sync_top (tb/faults_*_tb.sv), on the RTL as it is and
# on the RTL before the port repairs, where every test must fail, and the table tests on the RTL before each of
# the table rule's two mends

FAULTS_OUT ?= $(CURDIR)/build/faults
FAULTS_JOBS ?= 4
FAULTS_BEFORE ?= 71fe336
FAULTS_STREAM_TESTS = slip_own slip_tail report_wait_valid delay_wrap
FAULTS_TRACK_TESTS = stale_entry confirm_key short_reset short_reset_test strong_hypothesis cell_replaced
FAULTS_TABLE_BEFORE ?= 42e39b2
# before a stale entry went to another key
FAULTS_STALE_BEFORE ?= 85ca11f

.PHONY: faults faults-before

faults:
	$(PYTHON) scripts/faults.py --bench stream --out $(FAULTS_OUT)/stream --jobs $(FAULTS_JOBS) $(FAULTS_STREAM_TESTS)
	$(PYTHON) scripts/faults.py --bench track --out $(FAULTS_OUT)/track --jobs $(FAULTS_JOBS) $(FAULTS_TRACK_TESTS)

# needs the repository's history
faults-before:
	rm -rf $(FAULTS_OUT)/before-rtl
	mkdir -p $(FAULTS_OUT)/before-rtl
	git archive $(FAULTS_BEFORE) rtl designs | tar -x -C $(FAULTS_OUT)/before-rtl
	$(PYTHON) scripts/faults.py --bench stream --rtl-root $(FAULTS_OUT)/before-rtl --expect fail \
	    --out $(FAULTS_OUT)/before-stream --jobs $(FAULTS_JOBS) $(FAULTS_STREAM_TESTS)
	$(PYTHON) scripts/faults.py --bench track --rtl-root $(FAULTS_OUT)/before-rtl --expect fail \
	    --out $(FAULTS_OUT)/before-track --jobs $(FAULTS_JOBS) $(FAULTS_TRACK_TESTS)
	rm -rf $(FAULTS_OUT)/table-before-rtl
	mkdir -p $(FAULTS_OUT)/table-before-rtl
	git archive $(FAULTS_TABLE_BEFORE) rtl designs | tar -x -C $(FAULTS_OUT)/table-before-rtl
	$(PYTHON) scripts/faults.py --bench track --rtl-root $(FAULTS_OUT)/table-before-rtl --expect fail \
	    --out $(FAULTS_OUT)/table-before-track --jobs $(FAULTS_JOBS) strong_hypothesis
	rm -rf $(FAULTS_OUT)/stale-before-rtl
	mkdir -p $(FAULTS_OUT)/stale-before-rtl
	git archive $(FAULTS_STALE_BEFORE) rtl designs | tar -x -C $(FAULTS_OUT)/stale-before-rtl
	$(PYTHON) scripts/faults.py --bench track --rtl-root $(FAULTS_OUT)/stale-before-rtl --expect fail \
	    --out $(FAULTS_OUT)/stale-before-track --jobs $(FAULTS_JOBS) cell_replaced
