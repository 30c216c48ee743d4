# Sign-off of every level from its sources, and the hand-off views

RELEASE := build/release
HANDOFF := build/handoff

.PHONY: signoff handoff handoff-engine handoff-top

# Whole sign-off
# Each step writes its outcome to $(RELEASE)/results, and the summary reads them in order. A level that fails
# to build is not judged, nor are the own checks, because they would read the databases of an older run.
SIGNOFF_LEVELS := rxa_engine rxa_top
OWN_CHECKS := check-flat check-ir check-metrics check-scan-engine check-scan-top check-x
OWN_CHECKS += $(filter-out $(OWN_CHECKS),$(shell sed -n 's/^\(check-[a-z0-9-]*\):.*/\1/p' checks.mk 2>/dev/null))
SIGNOFF_STEPS := $(addprefix build-,$(SIGNOFF_LEVELS)) $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(OWN_CHECKS)
PENDING := signoff/pending

signoff:
	@rm -rf $(RELEASE)
	@mkdir -p $(RELEASE)
	@touch $(RELEASE)/results
	-@$(MAKE) --no-print-directory -k -j1 $(addprefix release-,$(SIGNOFF_STEPS))
	@status=0; \
	echo "make signoff" > $(RELEASE)/summary.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  line=$$(grep -m1 "^$$step	" $(RELEASE)/results) || line="$$step	NOT RUN	a level it needs did not build"; \
	  echo "$$line" | awk -F'\t' '{ printf "  %-20s %-8s %s\n", $$1, $$2, $$3 }' >> $(RELEASE)/summary.txt; \
	  case "$$(echo "$$line" | cut -f2)" in done|PASS|OPEN|pass|open) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status = 1 ]; then \
	  echo "NOT SIGNED OFF: a step failed or could not run (logs in $(RELEASE))"; \
	elif cut -f2 $(RELEASE)/results | grep -qix open; then \
	  echo "NOT SIGNED OFF: every miss is listed in $(PENDING)"; \
	else \
	  echo "SIGNED OFF: every level passes and every own check passes"; \
	fi >> $(RELEASE)/summary.txt; \
	echo; cat $(RELEASE)/summary.txt; exit $$status

# Levels, the engine first with its abstract, then the top on it
.PHONY: $(addprefix release-build-,$(SIGNOFF_LEVELS))
release-build-rxa_engine: BUILD_GOALS := engine-final engine-abstract
release-build-rxa_top: BUILD_GOALS := top-final
release-build-rxa_top: release-build-rxa_engine

$(addprefix release-build-,$(SIGNOFF_LEVELS)): release-build-%:
	@echo "build $*"
	@if $(MAKE) --no-print-directory $(BUILD_GOALS) > $(RELEASE)/build_$*.log 2>&1; then \
	  printf 'build-%s\tdone\t%s\n' $* $(BUILD)/$*/6_final.gds >> $(RELEASE)/results; \
	else \
	  printf 'build-%s\tFAIL\tsee %s\n' $* $(RELEASE)/build_$*.log >> $(RELEASE)/results; exit 1; \
	fi

# Sign-off runs, the top's after the engine's, whose report its levels check reads. A run that ends without
# a verdict could not run.
.PHONY: $(addprefix release-signoff-,$(SIGNOFF_LEVELS))
release-signoff-rxa_engine: release-build-rxa_engine
release-signoff-rxa_top: release-build-rxa_top release-signoff-rxa_engine

$(addprefix release-signoff-,$(SIGNOFF_LEVELS)): release-signoff-%:
	@echo "signoff run $*"
	@signoff run signoff/$*.toml -j $(THREADS) --out build/signoff/$* > $(RELEASE)/signoff_$*.log 2>&1; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(RELEASE)/signoff_$*.log | tail -1 | cut -d' ' -f2); \
	case "$$verdict" in \
	  PASS) detail="signed off" ;; \
	  OPEN) detail="not signed off, every miss is listed in $(PENDING)" ;; \
	  FAIL) detail="$$(grep -o 'failed: [^;]*' $(RELEASE)/signoff_$*.log | tail -1)" ;; \
	  "") verdict=NONE; detail="no verdict, see $(RELEASE)/signoff_$*.log" ;; \
	  *) detail="see $(RELEASE)/signoff_$*.log" ;; \
	esac; \
	printf 'signoff-%s\t%s\t%s\n' $* "$$verdict" "$$detail" >> $(RELEASE)/results

# Own checks, on the final databases. A check that ran and failed is open rather than failed when each miss
# that it printed stands in the pending list under CHECK:ITEM with figures no better (open_misses.py). One
# that could not run (a missing target, a tool error) always fails.
.PHONY: $(addprefix release-,$(OWN_CHECKS))
$(addprefix release-,$(OWN_CHECKS)): release-check-%: release-build-rxa_top
	@echo "check-$*"
	@if env ENGINE_ODB=$(CURDIR)/$(BUILD)/rxa_engine/6_final.odb TOP_ODB=$(CURDIR)/$(BUILD)/rxa_top/6_final.odb \
	    $(MAKE) --no-print-directory check-$* > $(RELEASE)/check-$*.log 2>&1; then \
	  outcome=pass; \
	elif grep -qE "No rule to make target|cannot run|\[ERROR |^Error: " $(RELEASE)/check-$*.log; then \
	  outcome=FAIL; \
	elif python3 tests/release/open_misses.py check-$* $(RELEASE)/check-$*.log $(PENDING) \
	    > $(RELEASE)/check-$*.open 2>&1; then \
	  outcome=open; \
	else \
	  outcome=FAIL; \
	fi; \
	detail=$$(grep -v '^make.*: \*\*\* \[' $(RELEASE)/check-$*.log | grep . | tail -1); \
	printf 'check-%s\t%s\t%s\n' $* $$outcome "$$detail" >> $(RELEASE)/results

# Hand-off views
# GDS and netlist come from the final stage. The engine's LEF and Liberty are the abstract that the top was
# built on. Every other view is written by handoff_views.tcl, one corner and mode a session.
HANDOFF_SCRIPTS := flow/scripts/handoff_views.tcl flow/scripts/handoff_manifest.tcl $(LOAD)

# $(call views,LEVEL,CORNER,MODE,VIEWS)
define views
env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) DESIGN=$(1) \
  SDC=$(CURDIR)/constraints/$(1)_$(3).sdc MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  STAGE_IN=$(BUILD)/$(1)/6_final.odb TREE_BUILT=1 HANDOFF=$(HANDOFF)/$(1) LIB_CORNER=$(2) \
  TOP_LAYER=$($(1)_TOP_LAYER) DONT_USE="$(DONT_USE)" VIEWS="$(4)" \
  openroad -no_init -exit flow/scripts/handoff_views.tcl \
  > $(HANDOFF)/logs/$(1)_$(3)_$(2)_$(firstword $(4)).log 2>&1 \
  || { tail -20 $(HANDOFF)/logs/$(1)_$(3)_$(2)_$(firstword $(4)).log; exit 1; }
endef

$(HANDOFF)/rxa_engine/manifest.txt: $(BUILD)/rxa_engine/6_final.odb $(BUILD)/rxa_engine/6_final.gds \
    $(ENGINE_ABSTRACT)/rxa_engine.lef $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc)
	@echo "rxa_engine hand-off"
	@rm -rf $(@D)
	@mkdir -p $(@D) $(HANDOFF)/logs
	@cp $(BUILD)/rxa_engine/6_final.gds $(@D)/rxa_engine.gds
	@cp $(BUILD)/rxa_engine/6_final.v $(@D)/rxa_engine.v
	@cp $(addprefix $(ENGINE_ABSTRACT)/rxa_engine,.lef _slow.lib _fast.lib _typical.lib) $(@D)
	@$(call views,rxa_engine,SS,func,spef sdc)
	@$(call views,rxa_engine,FF,func,spef)
	@$(call views,rxa_engine,SS,shift,sdc)
	@tclsh flow/scripts/handoff_manifest.tcl rxa_engine $(@D)

# The top's Liberty reads the engine's view of the same corner
$(HANDOFF)/rxa_top/manifest.txt: $(BUILD)/rxa_top/6_final.odb $(BUILD)/rxa_top/6_final.gds \
    $(ENGINE_ABSTRACT)/rxa_engine.lef $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc)
	@echo "rxa_top hand-off"
	@rm -rf $(@D)
	@mkdir -p $(@D) $(HANDOFF)/logs
	@cp $(BUILD)/rxa_top/6_final.gds $(@D)/rxa_top.gds
	@cp $(BUILD)/rxa_top/6_final.v $(@D)/rxa_top.v
	@$(call views,rxa_top,SS,func,lib lef spef)
	@$(call views,rxa_top,FF,func,lib spef)
	@$(call views,rxa_top,TT,func,lib)
	@$(call views,rxa_top,SS,func,sdc)
	@$(call views,rxa_top,SS,shift,sdc)
	@tclsh flow/scripts/handoff_manifest.tcl rxa_top $(@D)

handoff-engine: $(HANDOFF)/rxa_engine/manifest.txt
handoff-top: $(HANDOFF)/rxa_top/manifest.txt
handoff: handoff-engine handoff-top
