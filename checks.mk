# Project checks beyond sign-off: scan shift through every chain, four-state reset of the RTL, flat timing,
# static IR drop and the metrics of each level
# The scan checks read the placed databases and the others the final ones, and each fails when one is missing.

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

# Flat timing, static IR drop and the metrics of each level, on the final databases. ENGINE_ODB, TOP_ODB
# and ESTIMATE=1 (placement parasitics for an unrouted level) point them at other databases.
.PHONY: check-flat check-flat-fault check-ir check-ir-fault check-metrics check-metrics-fault
FINAL_ENGINE = $${ENGINE_ODB:-$(BUILD)/rxa_engine/6_final.odb}

check-flat:
	@$(CHECK_ENV) tests/flat/run.sh $(CHECKS)/flat

# Passes only when flat timing reports the setup miss of a compare-result flop slowed by 40 buffers
check-flat-fault:
	@mkdir -p $(CHECKS)/flat_fault
	@$(CHECK_ENV) STAGE_IN=$(FINAL_ENGINE) STAGE_OUT=$(CHECKS)/flat_fault/slow.odb \
	  openroad -no_init -exit tests/cases/slow_engine_path.tcl > $(CHECKS)/flat_fault/slow.log 2>&1 \
	  || { tail -5 $(CHECKS)/flat_fault/slow.log; echo "0 passed, 1 failed"; exit 1; }
	@flop=$$(awk '/^SLOWED/ { print $$2 }' $(CHECKS)/flat_fault/slow.log | sed 's/\\//g'); \
	  $(CHECK_ENV) ENGINE_ODB=$(CHECKS)/flat_fault/slow.odb tests/flat/run.sh $(CHECKS)/flat_fault/run \
	  > $(CHECKS)/flat_fault/run.log 2>&1; status=$$?; cat $(CHECKS)/flat_fault/run.log; \
	  if [ $$status = 1 ] && grep -F "FAIL func SS setup inside the engines" $(CHECKS)/flat_fault/run.log | grep -qF "/$$flop"; then \
	    echo "flat fault: rejected as expected"; echo "1 passed, 0 failed"; \
	  else \
	    echo "flat fault: not rejected (exit $$status)"; echo "0 passed, 1 failed"; exit 1; \
	  fi

check-ir:
	@$(CHECK_ENV) tests/ir/run.sh $(CHECKS)/ir

# Passes only when the IR-drop check rejects a bump map with the north-east corner's four bumps alone
check-ir-fault:
	@$(CHECK_ENV) BUMPS=tests/cases/bumps_north_east.map tests/ir/run.sh $(CHECKS)/ir_fault/run \
	  > $(CHECKS)/ir_fault.log 2>&1; status=$$?; cat $(CHECKS)/ir_fault.log; \
	  if [ $$status = 1 ] && grep -q '^FAIL VDD' $(CHECKS)/ir_fault.log && grep -q '^FAIL VSS' $(CHECKS)/ir_fault.log; then \
	    echo "ir fault: rejected as expected"; echo "1 passed, 0 failed"; \
	  else \
	    echo "ir fault: not rejected (exit $$status)"; echo "0 passed, 1 failed"; exit 1; \
	  fi

check-metrics:
	@$(CHECK_ENV) tests/metrics/run.sh $(CHECKS)/metrics

# Passes only when the metrics reject an engine with every second logic cell swapped to SLVT
check-metrics-fault:
	@mkdir -p $(CHECKS)/metrics_fault
	@$(CHECK_ENV) STAGE_IN=$(FINAL_ENGINE) STAGE_OUT=$(CHECKS)/metrics_fault/slvt.odb \
	  openroad -no_init -exit tests/cases/swap_to_slvt.tcl > $(CHECKS)/metrics_fault/slvt.log 2>&1 \
	  || { tail -5 $(CHECKS)/metrics_fault/slvt.log; echo "0 passed, 1 failed"; exit 1; }
	@$(CHECK_ENV) ENGINE_ODB=$(CHECKS)/metrics_fault/slvt.odb tests/metrics/run.sh $(CHECKS)/metrics_fault/run \
	  > $(CHECKS)/metrics_fault/run.log 2>&1; status=$$?; cat $(CHECKS)/metrics_fault/run.log; \
	  if [ $$status = 1 ] && grep -q '^FAIL rxa_engine SLVT share' $(CHECKS)/metrics_fault/run.log \
	    && grep -q '^FAIL chip SLVT share' $(CHECKS)/metrics_fault/run.log; then \
	    echo "metrics fault: rejected as expected"; echo "1 passed, 0 failed"; \
	  else \
	    echo "metrics fault: not rejected (exit $$status)"; echo "0 passed, 1 failed"; exit 1; \
	  fi

# Floorplan and scan targets of each level on its placed and final databases. The engine's start is measured
# on its floorplan database.
.PHONY: check-targets-engine check-targets-top check-targets-top-fault
TARGETS_ENGINE_ENV = $(ENGINE_ENV) FLOORPLAN_DB=$(BUILD)/rxa_engine/2_1_floorplan.odb

check-targets-engine:
	@mkdir -p $(CHECKS)/targets
	@status=0; for db in 3_2_place.odb 6_final.odb; do \
	  env $(TARGETS_ENGINE_ENV) STAGE_IN=$(BUILD)/rxa_engine/$$db \
	    openroad -no_init -exit flow/scripts/check_targets.tcl > $(CHECKS)/targets/engine_$$db.log 2>&1 || status=1; \
	  grep -E '^(MISS|\[ERROR)' $(CHECKS)/targets/engine_$$db.log; \
	  echo "rxa_engine $$db: $$(tail -1 $(CHECKS)/targets/engine_$$db.log)"; \
	done; exit $$status

check-targets-top:
	@mkdir -p $(CHECKS)/targets
	@status=0; for db in 3_2_place.odb 6_final.odb; do \
	  env $(TOP_ENV) STAGE_IN=$(BUILD)/rxa_top/$$db \
	    openroad -no_init -exit flow/scripts/check_targets.tcl > $(CHECKS)/targets/top_$$db.log 2>&1 || status=1; \
	  grep -E '^(MISS|\[ERROR)' $(CHECKS)/targets/top_$$db.log; \
	  echo "rxa_top $$db: $$(tail -1 $(CHECKS)/targets/top_$$db.log)"; \
	done; exit $$status

# Passes only when the target check rejects a placed top with a pin on the wrong edge, and a cell and a
# strap in the PLL keep-out
check-targets-top-fault:
	@mkdir -p $(CHECKS)/targets
	@env $(CHECK_ENV) STAGE_IN=$(BUILD)/rxa_top/3_2_place.odb STAGE_OUT=$(CHECKS)/targets/broken_top.odb \
	  openroad -no_init -exit tests/cases/break_top_floorplan.tcl > $(CHECKS)/targets/break_top.log 2>&1 \
	  || { tail -5 $(CHECKS)/targets/break_top.log; echo "0 passed, 1 failed"; exit 1; }
	@if env $(TOP_ENV) STAGE_IN=$(CHECKS)/targets/broken_top.odb \
	    openroad -no_init -exit flow/scripts/check_targets.tcl > $(CHECKS)/targets/top_fault.log 2>&1; then \
	  echo "target check accepted a broken top"; echo "0 passed, 1 failed"; exit 1; fi
	@for what in "every pin on its edge" "no instance in the 60 um keep-out" "no wire or strap in the keep-out"; do \
	  grep -q "MISS $$what" $(CHECKS)/targets/top_fault.log \
	    || { echo "target check missed: $$what"; echo "0 passed, 1 failed"; exit 1; }; done
	@echo "top target fault: rejected as expected"; echo "1 passed, 0 failed"

# Rate and drain bound of the promise run under several orders and lengths, outside the release checks
.PHONY: bench-promise
bench-promise:
	@tests/promise/run.sh $(CHECKS)/promise

# Metal spacing of each level's streamed layout, over the whole die and between edges of any length,
# line ends among them (tests/spacing/check_spacing.py). SPACING_LEVELS names the levels; each must have
# its GDS. The check runs in a Python with the klayout module ($(SPACING_PYTHON)).
.PHONY: check-spacing check-spacing-fault
SPACING_LEVELS ?= rxa_engine rxa_top
SPACING_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

check-spacing:
	@mkdir -p $(CHECKS)
	@status=0; for level in $(SPACING_LEVELS); do \
	  $(SPACING_PYTHON) tests/spacing/check_spacing.py $(BUILD)/$$level/6_final.gds $(CHECKS)/spacing/$$level $$level \
	    > $(CHECKS)/spacing_$$level.log 2>&1 || status=1; \
	  echo "$$level:"; cat $(CHECKS)/spacing_$$level.log; \
	done; exit $$status

# Passes only when the spacing check rejects a layout with three M3 gaps under 18 nm (two of them at line
# ends) and names none of its four legal gaps
check-spacing-fault:
	@mkdir -p $(CHECKS)/spacing_fault
	@$(SPACING_PYTHON) tests/cases/m3_gaps.py $(CHECKS)/spacing_fault/m3_gaps.gds > $(CHECKS)/spacing_fault/case.log \
	  || { cat $(CHECKS)/spacing_fault/case.log; echo "0 passed, 1 failed"; exit 1; }
	@$(SPACING_PYTHON) tests/spacing/check_spacing.py $(CHECKS)/spacing_fault/m3_gaps.gds $(CHECKS)/spacing_fault/run \
	  > $(CHECKS)/spacing_fault/run.log 2>&1; status=$$?; cat $(CHECKS)/spacing_fault/run.log; \
	  python3 tests/spacing/fault.py $(CHECKS)/spacing_fault/case.log $(CHECKS)/spacing_fault/run.log $$status \
	    $(CHECKS)/spacing_fault/run/M3.S.1.txt
