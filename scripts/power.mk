# power of every level and of the block by group, from the whole sign-off
# runs under $(BUILD)/signoff and the final netlists they read
POWER_DIR ?= $(BUILD)/power
POWER_LEF = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: power-groups power-groups-test gate-duty

power-groups:
	$(PYTHON) scripts/power_groups.py $(BUILD) --out $(POWER_DIR) $(addprefix --lef ,$(POWER_LEF))

power-groups-test:
	sh tests/power_groups/run.sh

# enable duty of every clock gate in the bench's workload run, with the
# registers behind each gate from the final netlists of one revision; the
# bench is built with a monitor bound to the clock gate wrapper and probes
# of those registers, and the whole sign-off runs' gate-level activity of
# the same workload is set beside where the runs exist
DUTY_DIR = $(POWER_DIR)/gate_duty
duty_revision = $(if $(filter b,$(REVISION)),b,a)
duty_tail = $(if $(filter b,$(REVISION)),_b)
duty_netlists = $(BUILD)/rau_lane/final.v $(BUILD)/rau_prefix$(duty_tail)/final.v $(BUILD)/rau$(duty_tail)/final.v
duty_runs = rau_lane:$(BUILD)/signoff/rau_lane rau_prefix:$(BUILD)/signoff/rau_prefix-$(duty_revision) \
  rau:$(BUILD)/signoff/rau-$(duty_revision)
duty_activity = $(foreach run,$(duty_runs),\
  $(if $(wildcard $(lastword $(subst :, ,$(run)))/activity/activity.tcl),--activity $(subst :, ,$(run))))
duty_test = $(shell grep -m1 -e '+test=workload' tb/runs.txt)

$(DUTY_DIR)/probes.sv: $(duty_netlists) scripts/gate_duty.py scripts/power_groups.py
	@mkdir -p $(DUTY_DIR)
	$(PYTHON) scripts/gate_duty.py probes --level rau_lane $(BUILD)/rau_lane/final.v u_lane0 \
	  --level rau_prefix $(BUILD)/rau_prefix$(duty_tail)/final.v u_prefix --level rau $(BUILD)/rau$(duty_tail)/final.v - \
	  $(addprefix --lef ,$(POWER_LEF)) --out $@ --gates $(DUTY_DIR)/gates.csv

$(DUTY_DIR)/obj/Vrau_tb: $(DUTY_DIR)/probes.sv scripts/gate_duty_monitor.sv design.json $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv)
	$(SIM_BUILD) --top-module rau_tb -Mdir $(DUTY_DIR)/obj -o Vrau_tb $(bench_models) $(design_files) \
	  scripts/gate_duty_monitor.sv $(DUTY_DIR)/probes.sv > $(DUTY_DIR)/build.log 2>&1 \
	  || { tail -40 $(DUTY_DIR)/build.log; exit 1; }

gate-duty: $(DUTY_DIR)/obj/Vrau_tb
	@[ -n "$(duty_test)" ] || { echo "gate-duty: no workload run in tb/runs.txt"; exit 1; }
	timeout 600 $(DUTY_DIR)/obj/Vrau_tb $(duty_test) +period_ns=$(core_period_ns) > $(DUTY_DIR)/workload.log 2>&1 \
	  || { tail -20 $(DUTY_DIR)/workload.log; exit 1; }
	$(PYTHON) scripts/gate_duty.py report --gates $(DUTY_DIR)/gates.csv --log $(DUTY_DIR)/workload.log \
	  --scope rau_lane u_lane0,u_lane1,u_lane2,u_lane3 --scope rau_prefix u_prefix --scope rau - \
	  $(duty_activity) --out $(DUTY_DIR)
