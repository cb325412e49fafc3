# gate-level checks on the netlist of the laid-out block
NETLIST ?= $(BUILD)/mmcs_final.v
GATE := $(PROJECT_ROOT)/build/gate
GATE_JOBS ?= 3
ARM_LATENCY_LIMIT := 23
SCAN_TRACE = NETLIST=$(1) CHAINS=$(2) SCAN_CHAINS=$$(($(SCAN_CHAINS_CORE) + $(SCAN_CHAINS_CONFIG))) \
	timeout 600 $(OPENROAD) -no_init -exit -threads 1 scripts/scan_shift_chains.tcl

.PHONY: scan-shift test-scan-shift gate-latency test-gate-latency

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(GATE)/scan_shift

# Two broken copies of the netlist. Exchanging two SI connections must show in the trace,
# and a scan enable tied low on chain 5 must show in the shift simulation of that chain alone.
test-scan-shift:
	@rm -rf $(GATE)/scan_faults && mkdir -p $(GATE)/scan_faults
	@$(call SCAN_TRACE,$(NETLIST),$(GATE)/scan_faults/chains.txt) > $(GATE)/scan_faults/chains.log 2>&1 \
		|| { grep '^FAIL' $(GATE)/scan_faults/chains.log; echo "the netlist itself does not trace"; exit 1; }
	python3 scripts/scan_shift_faults.py --swap-chain 3 --tie-chain 5 $(NETLIST) $(GATE)/scan_faults/chains.txt $(GATE)/scan_faults
	@if scripts/scan_shift.sh $(GATE)/scan_faults/swapped_si.v $(GATE)/scan_faults/swapped_si > $(GATE)/scan_faults/swapped_si.log 2>&1; then \
		cat $(GATE)/scan_faults/swapped_si.log; echo "scan shift passed a chain with two SI connections exchanged"; exit 1; fi
	@grep '^FAIL [0-9]* scan flops lie on no chain' $(GATE)/scan_faults/swapped_si.log || { cat $(GATE)/scan_faults/swapped_si.log; exit 1; }
	@if scripts/scan_shift.sh $(GATE)/scan_faults/tied_se.v $(GATE)/scan_faults/tied_se > $(GATE)/scan_faults/tied_se.log 2>&1; then \
		cat $(GATE)/scan_faults/tied_se.log; echo "scan shift passed a flop whose scan enable is tied low"; exit 1; fi
	@grep '^scan chain 5: .*FAIL$$' $(GATE)/scan_faults/tied_se.log || { cat $(GATE)/scan_faults/tied_se.log; exit 1; }
	@test $$(grep -c '^scan chain .*FAIL$$' $(GATE)/scan_faults/tied_se.log) -eq 1 || { cat $(GATE)/scan_faults/tied_se.log; exit 1; }
	@echo "scan shift fails on both broken netlists as it must"

gate-latency:
	JOBS=$(GATE_JOBS) scripts/gate_latency.sh $(NETLIST) $(GATE)/latency $(ARM_LATENCY_LIMIT)

# A copy of the netlist with two extra register stages in front of every ns_arm_* port
# must give 24 cycles and fail.
test-gate-latency:
	@rm -rf $(GATE)/latency_fault && mkdir -p $(GATE)/latency_fault
	python3 scripts/gate_latency_fault.py --stages 2 $(NETLIST) $(GATE)/latency_fault/late.v
	@if JOBS=$(GATE_JOBS) scripts/gate_latency.sh $(GATE)/latency_fault/late.v $(GATE)/latency_fault/run $(ARM_LATENCY_LIMIT) \
		> $(GATE)/latency_fault/late.log 2>&1; then \
		cat $(GATE)/latency_fault/late.log; echo "arm latency passed a netlist with two extra output stages"; exit 1; fi
	@grep 'latency 24 cycles, limit 23' $(GATE)/latency_fault/run/workload.log | head -1
	@grep -q 'latency 24 cycles, limit 23' $(GATE)/latency_fault/run/workload.log || { cat $(GATE)/latency_fault/late.log; exit 1; }
	@grep '^arm latency .*: FAIL' $(GATE)/latency_fault/late.log || { cat $(GATE)/latency_fault/late.log; exit 1; }
	@echo "arm latency check fails on the delayed netlist as it must"
