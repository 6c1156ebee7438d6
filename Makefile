.DEFAULT_GOAL := ci

include tools/sim.mk
-include flow/flow.mk
-include flow/flow_top.mk
include tools/equiv.mk

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: sim unit model signoff-ci early ci measure FORCE

# testbench in the simulator on release 1.2's sources (the patched copy),
# one run for each line of the copy's tb/runs.txt
SIM_DIR = $(BUILD)/sim
design_list = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))'
core_period_ns = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(SIM_DIR)/Vrau_tb: $(BUILD)/eco/design.json
	@mkdir -p $(SIM_DIR)
	$(SIM_BUILD) --top-module rau_tb -Mdir $(SIM_DIR) -o Vrau_tb $(BUILD)/eco/src/tb/models/*.sv \
	  $$($(design_list) $(BUILD)/eco/design.json) > $(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/Vrau_tb
	@passed=0; failed=0; index=0; \
	while read -r line; do \
	  case "$$line" in ''|'#'*) continue ;; esac; \
	  index=$$((index + 1)); \
	  log=$(SIM_DIR)/run$$index.log; \
	  timeout 120 $(SIM_DIR)/Vrau_tb $$line +period_ns=$(core_period_ns) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); echo "PASS  $$line"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$line  ($$log)"; \
	  fi; \
	done < $(BUILD)/eco/src/tb/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# unit testbenches of release 1.2's sources, each started by its own script
# in the patched copy
unit: $(BUILD)/eco/design.json
	@scripts="$$(ls $(BUILD)/eco/src/tests/unit/run*.sh 2>/dev/null | sort)"; \
	[ -n "$$scripts" ] || { echo "no unit test scripts"; exit 1; }; \
	passed=0; failed=0; \
	for script in $$scripts; do \
	  name=$$(basename $$script .sh); \
	  if BUILD_DIR=$(abspath $(BUILD))/unit/$$name sh $$script > $(BUILD)/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$script"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$script  ($(BUILD)/$$name.log)"; \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# reference model against float64 softmax and its own vectors
model:
	$(PYTHON) model/check_model.py

# sign-off groups that CI runs on the sources; mutants join once the
# testbench passes, and coverage at RTL freeze
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-ci: eco-sources
	$(SIGNOFF) run $(SIGNOFF_CONFIG.rau) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci

# constraints of every level before routing, on the placed DEF where CI
# places that level and else on the synthesized netlist
SIGNOFF_LEVELS = rau_lane rau_prefix rau
EARLY_STEP.rau_lane ?= place-rau_lane
EARLY_INPUT.rau_lane ?= $(BUILD)/rau_lane/place.def
EARLY_STEP.rau_prefix ?= synth-rau_prefix
EARLY_INPUT.rau_prefix ?= $(BUILD)/rau_prefix/synth.v
EARLY_STEP.rau ?= eco-synth
EARLY_INPUT.rau ?= $(BUILD)/eco/rau/synth.v
EARLY_CONFIG.rau ?= $(SIGNOFF_CONFIG.rau)

early: $(addprefix early-,$(SIGNOFF_LEVELS))

early-%: FORCE
	$(MAKE) --no-print-directory $(EARLY_STEP.$*)
	$(SIGNOFF) run $(or $(EARLY_CONFIG.$*),signoff/$*.toml) --early $(EARLY_INPUT.$*) --out $(BUILD)/signoff_early/$*

# the project's own measurements of the final layouts, for one revision
TAIL = $(if $(filter b,$(REVISION)),_b)
FINAL.rau_lane = $(BUILD)/rau_lane/final.def
FINAL.rau_prefix = $(BUILD)/rau_prefix$(TAIL)/final.def
FINAL.rau = $(BUILD)/rau$(TAIL)/final.def
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LEF_LEVEL = --lef '$(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef' --lef $(LEF_DIR)/fakeram_256x128.lef \
  --lef $(LEF_DIR)/fakeram7_64x256.lef
LEF_TOP = --lef $(BUILD)/rau_lane/views/rau_lane.lef --lef $(BUILD)/rau_prefix$(TAIL)/views/rau_prefix.lef

measure:
	@status=0; \
	$(PYTHON) scripts/slvt_share.py $(FINAL.rau_lane) --max 28 --name slvt/rau_lane || status=1; \
	$(PYTHON) scripts/slvt_share.py $(FINAL.rau_prefix) --max 28 --name slvt/rau_prefix$(TAIL) || status=1; \
	$(PYTHON) scripts/slvt_share.py $(FINAL.rau) --max 28 --name slvt/rau$(TAIL) || status=1; \
	$(PYTHON) scripts/utilization.py $(FINAL.rau_lane) $(LEF_LEVEL) --min 54 --name utilization/rau_lane || status=1; \
	$(PYTHON) scripts/utilization.py $(FINAL.rau_prefix) $(LEF_LEVEL) --min 50 $(if $(TAIL),--max 56) \
	  --name utilization/rau_prefix$(TAIL) || status=1; \
	$(PYTHON) scripts/channels.py $(FINAL.rau) $(LEF_TOP) --max 12 --edge south --name channels/rau$(TAIL) || status=1; \
	$(if $(TAIL),$(PYTHON) scripts/revision_pins.py $(BUILD)/rau/final.def $(FINAL.rau) || status=1;) \
	exit $$status

# continuous integration: each step runs and is counted, failed or not; the
# flow's steps are the main partition through global placement and the
# equivalence proof of that netlist
CI_EQUIV ?= equiv-rau_lane
CI_FLOW ?= $(if $(wildcard flow/flow.mk),place-rau_lane $(CI_EQUIV))
# CI places the lane alone, so its scan and layout checks read the lane's
# placed netlist; the known-output check reads every synthesized netlist;
# the flat drop's power tables and the integration figures are checked on
# their own cases
CI_CHECKS ?= xcheck scan-flush check-layout flat-ir-test integration-figures-test power-groups-test handoff-sdc-test
ci: export DFT_LEVELS = rau_lane
CI_STEPS = signoff-ci $(CI_FLOW) $(addprefix early-,$(SIGNOFF_LEVELS)) $(CI_CHECKS)

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/passed $(BUILD)/ci/failed
	@touch $(BUILD)/ci/passed $(BUILD)/ci/failed
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo $$step >> $(BUILD)/ci/passed; \
	  else echo $$step >> $(BUILD)/ci/failed; fi; \
	done
	@echo "failed steps: $$(tr '\n' ' ' < $(BUILD)/ci/failed)"
	@echo "$$(wc -l < $(BUILD)/ci/passed) passed, $$(wc -l < $(BUILD)/ci/failed) failed" | tee $(BUILD)/ci/summary
	@[ ! -s $(BUILD)/ci/failed ]

# every layout and its hand-off views, both revisions; the lane is shared
.PHONY: layouts layouts-partitions views signoff signoff-levels

# the partitions from their own inputs; the tops as release 1.1's layouts
# plus the ECO (eco/eco.mk)
layouts-partitions:
	$(MAKE) --no-print-directory layout-rau_lane
	$(MAKE) --no-print-directory layout-rau_prefix
	$(MAKE) --no-print-directory layout-rau_prefix REVISION=b

layouts: layouts-partitions
	$(MAKE) --no-print-directory base
	$(MAKE) --no-print-directory layout-rau
	$(MAKE) --no-print-directory layout-rau REVISION=b

views: layouts

# whole sign-off of every level: the partitions side by side, then both
# tops side by side, since a top's power reads its partitions' own runs;
# each run has a pinned share of the cores and records its figures
SIGNOFF_WAVES = rau_lane:-:6,rau_prefix:a:4,rau_prefix:b:4 rau:a:7,rau:b:7
# the tops of release 1.2 are ECO layouts with a configuration of their own
SIGNOFF_CONFIG.rau = signoff/rau_eco.toml

signoff-levels: layouts
	@mkdir -p $(BUILD)/signoff
	@status=0; began=$$(date +%s); \
	for wave in $(SIGNOFF_WAVES); do \
	  pids=""; \
	  for run in $$(echo $$wave | tr ',' ' '); do \
	    level=$$(echo $$run | cut -d: -f1); revision=$$(echo $$run | cut -d: -f2); cores=$$(echo $$run | cut -d: -f3); \
	    name=$$level$$([ $$revision = - ] || echo -$$revision); \
	    config=signoff/$$level.toml; [ $$level != rau ] || config=$(SIGNOFF_CONFIG.rau); \
	    $(SIGNOFF) run $$config $$([ $$revision = - ] || echo -D revision=$$revision) -j $$cores --record \
	      --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1 & \
	    pids="$$pids $$!:$$name"; \
	  done; \
	  for entry in $$pids; do \
	    wait $${entry%%:*} || status=1; \
	    tail -n 1 $(BUILD)/signoff/$${entry#*:}.log; \
	  done; \
	done; \
	echo "sign-off runs: $$(( ($$(date +%s) - began) / 60 )) minutes"; \
	exit $$status

signoff: signoff-levels
	@status=0; \
	$(MAKE) --no-print-directory partitions-check || status=1; \
	for revision in a b; do \
	  $(MAKE) --no-print-directory measure REVISION=$$revision || status=1; \
	  $(MAKE) --no-print-directory dft-checks REVISION=$$revision FLUSH_STAGE=final LAYOUT_STAGE=final || status=1; \
	done; \
	$(MAKE) --no-print-directory lane-identity || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-ir || status=1; \
	$(MAKE) --no-print-directory clock-groups || status=1; \
	exit $$status

FORCE:

include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/correlation.mk
include scripts/partition_models.mk
include scripts/account.mk
include scripts/integration.mk
include scripts/power.mk
include scripts/hold_account.mk
include scripts/clock_groups.mk
include eco/eco.mk
