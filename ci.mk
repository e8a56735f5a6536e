SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_WORK = $(BUILD)/signoff-work
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CI_LEVELS = mce_channel mce_top

# both levels through detailed routing, fill and the GDS merge, with routed timing and hand-off views
CI_FLOW_TARGETS ?= timing-channel routed-timing-channel gds-channel routed-views-channel congestion-picture-channel \
  timing-top routed-timing-top gds-top routed-views-top congestion-picture-top

# the last placed database of each level, as DEF
CHANNEL_PLACED_DEF ?= $(CHANNEL_DIR)/3_4_detail_place.def
TOP_PLACED_DEF ?= $(TOP_DIR)/3_4_detail_place.def

# the last layout of each level, as DEF
CHANNEL_LAYOUT_DEF ?= $(CHANNEL_DIR)/6_final.def
TOP_LAYOUT_DEF ?= $(TOP_DIR)/6_final.def

# equivalence of the last netlists against the RTL, and the case with one gate changed, from tools/
CI_EQUIVALENCE_TARGET ?= equivalence equivalence-case

.PHONY: ci ci-design ci-mutants ci-coverage ci-flow ci-slack ci-early ci-layout ci-floorplan check-floorplan-case ci-equivalence \
  floorplan-channel-check floorplan-top-check

# every step runs, two chains side by side (sources, then layout), each step's log printed
# whole at the end, and the run fails if any step failed
CI_STEPS = ci-design ci-mutants ci-coverage ci-flow ci-slack ci-early ci-layout ci-floorplan check-floorplan-case ci-equivalence
CI_PARALLEL ?= 4
CI_LOGS = $(SIGNOFF_WORK)/ci-logs
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(CI_MAKE) -j $(CI_PARALLEL) $(addprefix $(CI_LOGS)/,$(addsuffix .status,$(CI_STEPS)))
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_LOGS)/$$step.log; \
	  read status seconds < $(CI_LOGS)/$$step.status; \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "== $$step $$result in $$seconds s"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a step's status file holds its exit code and time, so that a failed step stops no other
$(CI_LOGS)/%.status:
	@start=$$(date +%s); \
	$(CI_MAKE) $* > $(CI_LOGS)/$*.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $@

# mutants follow the bench, and the layout checks follow the flow
$(CI_LOGS)/ci-mutants.status: $(CI_LOGS)/ci-design.status
$(foreach step,ci-slack ci-early ci-layout ci-floorplan ci-equivalence,$(CI_LOGS)/$(step).status): $(CI_LOGS)/ci-flow.status

# design and bench of each level, away from the whole runs in build/signoff, and the sweep of register
# writes cut by hresetn with its case
ci-design:
	@status=0; for level in $(CI_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_WORK)/ci/$$level || status=1; \
	done; \
	$(CI_MAKE) check-cut-write case-cut-write || status=1; \
	exit $$status

# coverage, from the RTL freeze on: sign-off's check on the partition, and the project's own check of the
# top's own modules, since sign-off's coverage of the whole top takes over three hours
ci-coverage:
	@status=0; \
	$(SIGNOFF) run signoff/mce_channel.toml -j $(SIGNOFF_JOBS) --only coverage --out $(SIGNOFF_WORK)/ci/mce_channel.coverage || status=1; \
	$(CI_MAKE) check-coverage-top || status=1; \
	exit $$status

# mutants once a level's bench passes
ci-mutants:
	@status=0; for level in $(CI_LEVELS); do \
	  if python3 -c "import json, sys; sys.exit(json.load(open('$(SIGNOFF_WORK)/ci/$$level/report.json'))['checks']['bench']['status'] != 'pass')" 2>/dev/null; then \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only mutants --out $(SIGNOFF_WORK)/ci/$$level.mutants || status=1; \
	  else \
	    echo "mutants of $$level: not run, since its bench has not passed (see $(SIGNOFF_WORK)/ci/$$level)"; \
	  fi; \
	done; exit $$status

ci-flow:
	$(CI_MAKE) $(CI_FLOW_TARGETS)

# constraints and taps on each placed level
ci-early:
	@status=0; \
	$(SIGNOFF) run signoff/mce_channel.toml -j $(SIGNOFF_JOBS) --early $(CHANNEL_PLACED_DEF) || status=1; \
	$(SIGNOFF) run signoff/mce_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_PLACED_DEF) || status=1; \
	exit $$status

# legal placement, macros and supplies of each level's last layout, and the routing where there is one
ci-layout:
	@status=0; \
	$(SIGNOFF) run signoff/mce_channel.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing -D layout=$(basename $(CHANNEL_LAYOUT_DEF)) \
	  --out $(SIGNOFF_WORK)/ci/mce_channel.layout || status=1; \
	$(SIGNOFF) run signoff/mce_top.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing -D layout=$(basename $(TOP_LAYOUT_DEF)) \
	  --out $(SIGNOFF_WORK)/ci/mce_top.layout || status=1; \
	exit $$status

# the project's own floorplan and scan check on each placed level (a failing item passes CI only while
# signoff/pending lists it), then on the routed layouts, where every item must pass
ci-floorplan:
	@status=0; \
	$(CI_MAKE) floorplan-channel-check || status=1; \
	$(CI_MAKE) floorplan-top-check || status=1; \
	$(CI_MAKE) check-floorplan-final CHANNEL_DEF=$(CHANNEL_LAYOUT_DEF) TOP_DEF=$(TOP_LAYOUT_DEF) || status=1; \
	exit $$status

floorplan-channel-check: $(CHANNEL_DIR)/reports/floorplan_check.txt
	@grep -E '^(PASS|FAIL|floorplan check)' $< || true
	@scripts/check_pending.sh floorplan/mce_channel $<

floorplan-top-check: $(TOP_DIR)/reports/floorplan_check.txt
	@grep -E '^(PASS|FAIL|floorplan check)' $< || true
	@scripts/check_pending.sh floorplan/mce_top $<

# each level's own settings apply, since the reports lie in the level's folder
$(CHANNEL_DIR)/reports/floorplan_check.txt: $(CHANNEL_PLACED_DEF) scripts/check_floorplan.tcl FORCE
$(TOP_DIR)/reports/floorplan_check.txt: $(TOP_PLACED_DEF) scripts/check_floorplan.tcl FORCE
$(CHANNEL_DIR)/reports/floorplan_check.txt $(TOP_DIR)/reports/floorplan_check.txt:
	@mkdir -p $(@D)
	-@$(level_environment) DESIGN=$(DESIGN) CHECK_DEF=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl > $@ 2>&1

# the check must fail on a partition floorplan that breaks its rules on purpose
FLOORPLAN_CASE = tests/cases/floorplan/bad_channel.def
FLOORPLAN_CASE_FAILS = utilization pin_sides macros keep_outs scan_chains
check-floorplan-case:
	@mkdir -p $(SIGNOFF_WORK)/floorplan
	@if DESIGN=mce_channel CHECK_DEF=$(FLOORPLAN_CASE) MACRO_HALO_X=2.16 MACRO_HALO_Y=2.16 MAX_ROUTING_LAYER=M6 \
	  SCAN_ENABLE_PORT=scan_en SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(SIGNOFF_WORK)/floorplan/bad_channel.txt 2>&1; then \
	  echo "floorplan check passed $(FLOORPLAN_CASE), which it must fail"; exit 1; fi
	@for item in $(FLOORPLAN_CASE_FAILS); do \
	  grep -q "^FAIL $$item:" $(SIGNOFF_WORK)/floorplan/bad_channel.txt || { echo "floorplan check missed $$item in $(FLOORPLAN_CASE)"; exit 1; }; \
	done
	@grep -E '^(FAIL|floorplan check)' $(SIGNOFF_WORK)/floorplan/bad_channel.txt
	@echo "floorplan check fails on $(FLOORPLAN_CASE) as it must"

ci-equivalence:
	$(CI_MAKE) $(CI_EQUIVALENCE_TARGET)

# the top's bump feed points for sign-off's drop analysis, from its floorplan; signoff/mce_top.toml includes the result
.PHONY: power-sources
power-sources: $(TOP_DIR)/reports/bumps.toml
	cp $< signoff/mce_top.bumps.toml

$(TOP_DIR)/reports/bumps.toml: $(TOP_DIR)/2_floorplan.def scripts/bump_sources.tcl
	@mkdir -p $(@D)
	$(level_environment) BUMP_DEF=$< BUMP_TOML=$@ $(LAYOUT_RUN) scripts/bump_sources.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	@tail -1 $@.log

# routed slack of a level in every mode and corner; a negative figure passes CI only while
# signoff/pending lists slack/LEVEL/MODE_CORNER
ROUTED_SLACK_SUMMARY = scripts/routed_slack.sh
.PHONY: ci-slack slack-channel-check slack-top-check
ci-slack: slack-channel-check slack-top-check

slack-channel-check: $(CHANNEL_DIR)/reports/routed_slack_check.txt
	@grep -E '^(PASS|FAIL|slack check)' $<
	@scripts/check_pending.sh slack/mce_channel $<

$(CHANNEL_DIR)/reports/routed_slack_check.txt: $(foreach mode,$(ROUTED_TIMING_MODES),$(foreach corner,$(ROUTED_TIMING_CORNERS),$(CHANNEL_DIR)/reports/6_final_timing_$(mode)_$(corner).txt)) $(ROUTED_SLACK_SUMMARY)
	@$(ROUTED_SLACK_SUMMARY) mce_channel $(filter %.txt,$^) > $@

slack-top-check: $(TOP_DIR)/reports/routed_slack_check.txt
	@grep -E '^(PASS|FAIL|slack check)' $<
	@scripts/check_pending.sh slack/mce_top $<

$(TOP_DIR)/reports/routed_slack_check.txt: $(foreach run,$(TOP_ROUTED_TIMING),$(TOP_DIR)/reports/6_final_timing_$(run).txt) $(ROUTED_SLACK_SUMMARY)
	@$(ROUTED_SLACK_SUMMARY) mce_top $(filter %.txt,$^) > $@
