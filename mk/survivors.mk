# the tests written for the two survivors of the top's mutant draw, on the real RTL, where each must pass, and on
# a copy of the RTL with its mutant, where it must fail

SURVIVORS_OUT ?= $(CURDIR)/build/survivors
SURVIVORS_JOBS ?= 4
SURVIVORS = scan_start_inverted tail_go_read

.PHONY: survivors

# the proof ties each edited copy to the netlist change that the draw made, and runs whatever the tests gave
survivors:
	rm -rf $(SURVIVORS_OUT)/run
	status=0; \
	$(PYTHON) tests/mutants/run.py --out $(SURVIVORS_OUT)/run --jobs $(SURVIVORS_JOBS) $(SURVIVORS) || status=1; \
	for name in $(SURVIVORS); do \
	    $(PYTHON) tests/mutants/prove.py $$name --copy $(SURVIVORS_OUT)/run/$$name/src \
	        --out $(SURVIVORS_OUT)/run/$$name/prove || status=1; \
	done; \
	exit $$status
