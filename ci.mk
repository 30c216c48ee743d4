# Continuous integration, run by .ci/run: the function checks at both levels, the engine through global
# placement with its gate, the early sign-off of both levels and the floorplan and scan targets

CI := build/ci
OPENROAD_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) LIB_CORNER=SS DONT_USE="$(DONT_USE)"
ENGINE_ENV = $(OPENROAD_ENV) DESIGN=rxa_engine TOP_LAYER=M6 MACRO_LEFS="$(RAM64_LEF)" MACRO_LIBS="$(RAM64_LIB)"
TOP_ENV = $(OPENROAD_ENV) DESIGN=rxa_top TOP_LAYER=M7 BUMPS=flow/rxa_top/bumps.map

.PHONY: ci ci-start ci-function ci-gate ci-gate-fault ci-targets ci-targets-fault ci-early ci-bumps ci-open ci-own

ci: ci-start ci-function ci-gate ci-gate-fault ci-targets ci-targets-fault ci-early ci-bumps ci-open ci-own
	@cat $(CI)/results
	@echo "$$(grep -c '^PASS' $(CI)/results) passed, $$(grep -c '^FAIL' $(CI)/results) failed"
	@! grep -q '^FAIL' $(CI)/results

$(CI):
	@mkdir -p $(CI)

ci-start:
	@rm -rf $(CI)
	@mkdir -p $(CI)

# Lock, design, testbench, coverage and mutants at the top; lock, design and testbench at the engine
ci-function: | $(CI)
	signoff lock
	signoff run signoff/rxa_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_top
	@echo "PASS signoff function checks of rxa_top" >> $(CI)/results
	signoff run signoff/rxa_engine.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_engine
	@echo "PASS signoff function checks of rxa_engine" >> $(CI)/results

# The engine through global placement, held to its constraints, macros and supplies
ci-gate: $(BUILD)/rxa_engine/3_1_gpl.odb | $(CI)
	env $(ENGINE_ENV) STAGE_IN=$(BUILD)/rxa_engine/3_1_gpl.odb SDC=constraints/rxa_engine_func.sdc \
	  openroad -no_init -exit flow/scripts/check_gpl.tcl > $(CI)/gate.log 2>&1 \
	  || { grep MISS $(CI)/gate.log | head -20; echo "FAIL placement gate of rxa_engine" >> $(CI)/results; exit 1; }
	@echo "PASS placement gate of rxa_engine" >> $(CI)/results

# The gate must reject a broken database and a constraint that matches nothing
ci-gate-fault: $(BUILD)/rxa_engine/3_1_gpl.odb | $(CI)
	env STAGE_IN=$(BUILD)/rxa_engine/3_1_gpl.odb STAGE_OUT=$(CI)/broken_gpl.odb \
	  openroad -no_init -exit tests/cases/break_gpl.tcl > $(CI)/break_gpl.log 2>&1
	@if env $(ENGINE_ENV) STAGE_IN=$(CI)/broken_gpl.odb SDC=tests/cases/bad_engine.sdc \
	    openroad -no_init -exit flow/scripts/check_gpl.tcl > $(CI)/gate_fault.log 2>&1; then \
	  echo "FAIL placement gate accepted a broken engine" >> $(CI)/results; exit 1; fi
	@for what in "overlaps" "not fixed" "not on a POWER net" "no_such_port" "unconstrained outputs path at stat_idle"; do \
	  grep -q "MISS.*$$what" $(CI)/gate_fault.log \
	    || { echo "FAIL placement gate missed: $$what" >> $(CI)/results; exit 1; }; done
	@echo "PASS placement gate rejects a broken engine" >> $(CI)/results

# Floorplan and scan targets on the placed engine, and a broken copy that must fail. The broken copy also
# stands in for the floorplan database, with plain flops added that put it above 52%.
# A miss that the pending list names with its figure is reported, and does not fail CI.
ci-targets: $(BUILD)/rxa_engine/3_2_place.odb | $(CI)
	@if env $(ENGINE_ENV) STAGE_IN=$(BUILD)/rxa_engine/3_2_place.odb FLOORPLAN_DB=$(BUILD)/rxa_engine/2_1_floorplan.odb \
	    openroad -no_init -exit flow/scripts/check_targets.tcl > $(CI)/targets.log 2>&1; then \
	  echo "PASS floorplan and scan targets of rxa_engine" >> $(CI)/results; \
	elif grep -qE "No such|\[ERROR |^Error: " $(CI)/targets.log; then \
	  tail -5 $(CI)/targets.log; echo "FAIL floorplan and scan targets of rxa_engine: the check could not run" >> $(CI)/results; exit 1; \
	elif python3 tests/release/open_misses.py check-targets-engine $(CI)/targets.log signoff/pending > $(CI)/targets_open.log; then \
	  echo "PASS floorplan and scan targets of rxa_engine, with listed misses: $$(sed -n 's/^listed: //p' $(CI)/targets_open.log | tr '\n' ' ')" >> $(CI)/results; \
	else \
	  grep MISS $(CI)/targets.log; cat $(CI)/targets_open.log; echo "FAIL floorplan and scan targets of rxa_engine" >> $(CI)/results; exit 1; \
	fi

ci-targets-fault: $(BUILD)/rxa_engine/3_2_place.odb | $(CI)
	env STAGE_IN=$(BUILD)/rxa_engine/3_2_place.odb STAGE_OUT=$(CI)/broken_place.odb \
	  openroad -no_init -exit tests/cases/break_floorplan.tcl > $(CI)/break_floorplan.log 2>&1
	@if env $(ENGINE_ENV) STAGE_IN=$(CI)/broken_place.odb FLOORPLAN_DB=$(CI)/broken_place.odb \
	    openroad -no_init -exit flow/scripts/check_targets.tcl > $(CI)/targets_fault.log 2>&1; then \
	  echo "FAIL target check accepted a broken engine" >> $(CI)/results; exit 1; fi
	@for what in "lane 0 slot 0 macro is MY" "every scan flop is on a chain" "engine start utilization"; do \
	  grep -q "MISS $$what" $(CI)/targets_fault.log \
	    || { echo "FAIL target check missed: $$what" >> $(CI)/results; exit 1; }; done
	@echo "PASS target check rejects a broken engine" >> $(CI)/results

# Views of the placed engine, so that CI need not route it: the same abstract stage on the placed database
PLACED_VIEWS := $(BUILD)/rxa_engine/abstract_placed
$(PLACED_VIEWS)/rxa_engine.lef: $(BUILD)/rxa_engine/3_2_place.odb flow/scripts/abstract.tcl
	@mkdir -p $(PLACED_VIEWS) $(BUILD)/rxa_engine/logs
	@for corner in SS FF TT; do \
	  env $(ENGINE_ENV) LIB_CORNER=$$corner SDC=$(CURDIR)/constraints/rxa_engine_func.sdc \
	    STAGE_IN=$(BUILD)/rxa_engine/3_2_place.odb ABSTRACT=$(PLACED_VIEWS) \
	    openroad -no_init -exit flow/scripts/abstract.tcl > $(BUILD)/rxa_engine/logs/abstract_placed_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/rxa_engine/logs/abstract_placed_$$corner.log; exit 1; }; \
	done

# Early sign-off: the placed engine, and the top's synthesized netlist with the placed engine's views
ci-early: $(BUILD)/rxa_engine/3_2_place.odb $(PLACED_VIEWS)/rxa_engine.lef $(BUILD)/rxa_top/1_synth.v | $(CI)
	signoff run signoff/rxa_engine.toml --early $(BUILD)/rxa_engine/3_2_place.odb -j $(THREADS) --out build/signoff/ci_engine_early
	@echo "PASS early sign-off of rxa_engine" >> $(CI)/results
	signoff run signoff/rxa_top.toml --early $(BUILD)/rxa_top/1_synth.v -D engine_views=$(PLACED_VIEWS) -j $(THREADS) \
	  --out build/signoff/ci_top_early
	@echo "PASS early sign-off of rxa_top" >> $(CI)/results

# The committed power sources match the bump map as the top's grid stage places them
ci-bumps: | $(CI)
	@tclsh flow/rxa_top/bumps.tcl | cmp -s - flow/rxa_top/bumps.map \
	  || { echo "FAIL bump map differs from its generator" >> $(CI)/results; exit 1; }
	@echo "PASS bump map equals its generator's output" >> $(CI)/results

# make signoff counts an own check as open only for the misses that the pending list names with their
# figures: a listed miss passes, and a worse one or one without a row fails
ci-open: | $(CI)
	@grep -v '^FAIL shift\|^FAIL func SS hold inside' tests/cases/flat_misses.log > $(CI)/flat_listed.log
	@python3 tests/release/open_misses.py check-flat $(CI)/flat_listed.log tests/cases/flat_pending > $(CI)/open.log 2>&1 \
	  || { cat $(CI)/open.log; echo "FAIL open misses: a listed miss was not taken" >> $(CI)/results; exit 1; }
	@if python3 tests/release/open_misses.py check-flat tests/cases/flat_misses.log tests/cases/flat_pending \
	    > $(CI)/open_fault.log 2>&1; then echo "FAIL open misses: took a miss that is not listed" >> $(CI)/results; exit 1; fi
	@for what in "check-flat:shift-FF-hold (WNS" "check-flat:func-SS-hold-inside-the-engines (no pending row)"; do \
	  grep -qF "not listed: $$what" $(CI)/open_fault.log \
	    || { echo "FAIL open misses missed: $$what" >> $(CI)/results; exit 1; }; done
	@echo "PASS open misses: listed ones taken, worse or unlisted ones refused" >> $(CI)/results

# The project's own checks: four-state reset of the RTL, scan shift through the placed engine's
# chains, each with the broken input that it must reject, and the metal spacing check's broken input
ci-own: $(BUILD)/rxa_engine/3_2_place.odb | $(CI)
	@for check in check-x check-x-fault check-scan-engine check-scan-fault check-spacing-fault; do \
	  if $(MAKE) --no-print-directory $$check > $(CI)/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $(CI)/results; \
	  else \
	    tail -5 $(CI)/$$check.log; echo "FAIL $$check" >> $(CI)/results; exit 1; \
	  fi; \
	done
