# four-state check of reset values, on the RTL and on a copy that drops the arm table's reset
XSTATE_OUT := $(PROJECT_ROOT)/build/xstate
XSTATE_CASE := tests/cases/xstate/table_gate

.PHONY: xstate test-xstate

xstate:
	python3 tests/xstate/xstate.py --out $(XSTATE_OUT)/rtl

# The check must fail on the case, and for the arm table entries that it leaves without a reset.
test-xstate:
	@mkdir -p $(XSTATE_OUT)
	@if python3 tests/xstate/xstate.py --case $(XSTATE_CASE) --out $(XSTATE_OUT)/table_gate > $(XSTATE_OUT)/table_gate.log 2>&1; then \
		cat $(XSTATE_OUT)/table_gate.log; echo "check passed an arm table without reset"; exit 1; fi
	@grep -q '^unknown register u_arm\.g_entry\[0\]\.i0 .* at the end of the reset' $(XSTATE_OUT)/table_gate.log \
		|| { cat $(XSTATE_OUT)/table_gate.log; exit 1; }
	@grep '^XSTATE FAIL: [0-9]* register checks' $(XSTATE_OUT)/table_gate.log || { cat $(XSTATE_OUT)/table_gate.log; exit 1; }
	@echo "check fails on $(XSTATE_CASE) as it must"
