# Project checks beyond sign-off: scan shift through every chain, and four-state reset of the RTL
# They read the placed databases as they stand and fail when one is missing.

CHECKS := build/checks
CHECK_ENV := FLOW_HOME=$(FLOW_HOME)

.PHONY: check-scan-engine check-scan-top check-scan-fault check-x check-x-fault

check-scan-engine:
	@$(CHECK_ENV) tests/scan/run.sh rxa_engine $(CHECKS)/scan_engine

# Top netlist with the engine netlist in its four instances
check-scan-top:
	@$(CHECK_ENV) tests/scan/run.sh rxa_top $(CHECKS)/scan_top

# Passes only when the scan check rejects an engine with one scan link cut
check-scan-fault:
	@mkdir -p $(CHECKS)/scan_fault
	@$(CHECK_ENV) STAGE_IN=$(BUILD)/rxa_engine/3_2_place.odb STAGE_OUT=$(CHECKS)/scan_fault/cut.odb \
	  openroad -no_init -exit tests/cases/cut_scan_link.tcl > $(CHECKS)/scan_fault/cut.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan_fault/cut.log; echo "0 passed, 1 failed"; exit 1; }
	@$(CHECK_ENV) ENGINE_ODB=$(CHECKS)/scan_fault/cut.odb tests/scan/run.sh rxa_engine $(CHECKS)/scan_fault/run \
	  > $(CHECKS)/scan_fault/run.log 2>&1; status=$$?; cat $(CHECKS)/scan_fault/run.log; \
	  if [ $$status = 1 ] && grep -qE '^FAIL chain .*simulation: (walking|unknown|length .* mismatches [1-9])' \
	    $(CHECKS)/scan_fault/run.log; then \
	    echo "scan fault: rejected as expected"; echo "1 passed, 0 failed"; \
	  else \
	    echo "scan fault: not rejected (exit $$status)"; echo "0 passed, 1 failed"; exit 1; \
	  fi

check-x:
	@$(CHECK_ENV) tests/reset/run.sh rtl $(CHECKS)/reset

# Passes only when the reset check rejects RTL with the report valid reset removed
check-x-fault:
	@tests/cases/merge_valid_no_reset.sh rtl $(CHECKS)/reset_fault/rtl \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@$(CHECK_ENV) tests/reset/run.sh $(CHECKS)/reset_fault/rtl $(CHECKS)/reset_fault/run \
	  > $(CHECKS)/reset_fault/run.log 2>&1; status=$$?; cat $(CHECKS)/reset_fault/run.log; \
	  if [ $$status = 1 ] && grep -q '^FAIL top rpt_valid' $(CHECKS)/reset_fault/run.log; then \
	    echo "reset fault: rejected as expected"; echo "1 passed, 0 failed"; \
	  else \
	    echo "reset fault: not rejected (exit $$status)"; echo "0 passed, 1 failed"; exit 1; \
	  fi
