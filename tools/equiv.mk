EQUIV_STAGE ?= place
EQUIV_BUDGET ?= 300

# reference: the RTL as one flat module of word-level cells, the scan output
# left out and the partitions black boxes at the top
EQUIV_REF = gatesyn ref --threads $(EQUIV_THREADS) --remove-port scan_out

# slow corner libraries as in synthesis, for the clock gates and the SRAMs
equiv_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
equiv_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(equiv_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(equiv_lib_dir)/fakeram_256x128.lib $(equiv_lib_dir)/fakeram7_64x256.lib

# netlist of the stage, hints from the synthesis run of that netlist
equiv_netlist = $(call results,$(1))/$(EQUIV_STAGE).v
equiv_stages = $(BUILD)/$(1)/stages
equiv_work = $(BUILD)/equiv/$(notdir $(call results,$(1)))_$(EQUIV_STAGE)

# the checker refuses inputs in its own folder and paths through a link, so
# it runs in the real path of the work folder with the inputs below it; exit
# 0 alone is a proof
define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): FORCE
	@test -f $(call equiv_netlist,$(1)) || { echo "no netlist $(call equiv_netlist,$(1))"; exit 1; }
	@test -f $(call equiv_stages,$(1))/hints.lec || { echo "no synthesis stages in $(call equiv_stages,$(1))"; exit 1; }
	@rm -rf $(call equiv_work,$(1))
	@mkdir -p $(call equiv_work,$(1))/in
	@echo "equivalence of $(call equiv_netlist,$(1)) with the RTL of $(1) in $(call equiv_work,$(1))"
	@$$(EQUIV_REF) --top $(1) $(addprefix --blackbox ,$(boxes.$(1))) $(addprefix --lib ,$(equiv_libs)) \
	  --findings $(call equiv_work,$(1))/in/ref.findings -o $(call equiv_work,$(1))/in/ref.v $(rtl.$(1)) \
	  > $(call equiv_work,$(1))/ref.log 2>&1 || { tail -20 $(call equiv_work,$(1))/ref.log; exit 1; }
	@$$(PYTHON) tools/equiv_job.py --top $(1) --netlist $(call equiv_netlist,$(1)) --stages $(call equiv_stages,$(1)) \
	  --sdc $(call sdc,$(1)) $(addprefix --lib ,$(equiv_libs)) --threads $$(EQUIV_THREADS) --budget $$(EQUIV_BUDGET) \
	  --work $(call equiv_work,$(1))
	@cd -P $(call equiv_work,$(1)) && { $$(EQUIV) job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict' run.log || tail -5 run.log; echo "exit $$$$status, log in $(call equiv_work,$(1))/run.log"; \
	  exit $$$$status; }
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# revision B's final netlist against revision A's, register by register; at
# the top the partitions are boxes, read from revision A's timing views
EQUIV_REVISION_LEVELS = rau_prefix rau
equiv_revision_golden = $(BUILD)/$(1)/final.v
equiv_revision_candidate = $(BUILD)/$(1)_b/final.v
equiv_revision_work = $(BUILD)/equiv/revision_$(1)
equiv_revision_boxes = $(if $(boxes.$(1)),$(foreach box,$(boxes.$(1)),$(BUILD)/$(box)/views/$(box)_slow.lib))

define equiv_revision_rules
.PHONY: equiv-revision-$(1)
equiv-revision-$(1): FORCE
	@rm -rf $(call equiv_revision_work,$(1))
	@mkdir -p $(call equiv_revision_work,$(1))
	@echo "equivalence of $(call equiv_revision_candidate,$(1)) with $(call equiv_revision_golden,$(1))"
	@$$(PYTHON) tools/equiv_revision_job.py --top $(1) --golden $(call equiv_revision_golden,$(1)) \
	  --candidate $(call equiv_revision_candidate,$(1)) --sdc $(call sdc,$(1)) \
	  $(addprefix --lib ,$(equiv_libs) $(call equiv_revision_boxes,$(1))) \
	  --threads $$(EQUIV_THREADS) --budget $$(EQUIV_BUDGET) --work $(call equiv_revision_work,$(1))
	@cd -P $(call equiv_revision_work,$(1)) && { $$(EQUIV) job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict' run.log || tail -5 run.log; echo "exit $$$$status, log in $(call equiv_revision_work,$(1))/run.log"; \
	  exit $$$$status; }
endef

$(foreach level,$(EQUIV_REVISION_LEVELS),$(eval $(call equiv_revision_rules,$(level))))

# the lane's RTL against that of EQUIV_RTL_BASE, a commit from before the sum
# unit had clock gates of its own, in the stream that the prefix partition
# sends (tools/equiv_rtl_job.py). The equivalence checker finds no relation for
# the gated stages (equiv-rtl-rau_lane-lec), so SymbiYosys proves it: the rest
# of the lane unchanged, the gated stages computing the frozen unit's next
# values, and induction over the stages and the stream
EQUIV_RTL_BASE ?= e02f1ae
EQUIV_RTL_VALUE ?= rtl/lane/rau_lane_value.sv
EQUIV_RTL_BUDGET ?= 3600
equiv_rtl_work = $(BUILD)/equiv/rtl_rau_lane
equiv_rtl_sby = timeout $(EQUIV_RTL_BUDGET) sby -f

.PHONY: equiv-rtl-rau_lane equiv-rtl-rau_lane-lec
equiv-rtl-rau_lane: FORCE
	@rm -rf $(equiv_rtl_work)
	@mkdir -p $(equiv_rtl_work)/frozen
	@git archive $(EQUIV_RTL_BASE) rtl | tar -x -C $(equiv_rtl_work)/frozen
	@$(PYTHON) tools/equiv_rtl_job.py --frozen $(equiv_rtl_work)/frozen --work $(equiv_rtl_work) \
	  --value $(abspath $(EQUIV_RTL_VALUE))
	@cd $(equiv_rtl_work) && yosys -q -y model.py > model.log 2>&1 || { tail -5 model.log; exit 1; }
	@grep -h 'stage functions' $(equiv_rtl_work)/model.log
	@cd $(equiv_rtl_work) && for task in "value.sby prove" "value.sby cover" "lane.sby"; do \
	  $(equiv_rtl_sby) $$task > /dev/null 2>&1; status=$$?; \
	  name=$$(echo $$task | sed -e 's/\.sby$$//' -e 's/\.sby /_/'); \
	  echo "$$task: $$(grep -h 'DONE' $$name/logfile.txt 2>/dev/null | tail -1 | sed 's/.*DONE/DONE/')"; \
	  [ $$status -eq 0 ] || { echo "exit $$status, log in $(equiv_rtl_work)/$$name"; exit 1; }; \
	done

# the same lanes by the equivalence checker, both in the stream environment:
# the frozen lane as its reference, the working tree's lane synthesized
equiv-rtl-rau_lane-lec: FORCE
	@rm -rf $(equiv_rtl_work)_lec
	@mkdir -p $(equiv_rtl_work)_lec/frozen $(equiv_rtl_work)_lec/in $(equiv_rtl_work)_lec/synth
	@git archive $(EQUIV_RTL_BASE) rtl | tar -x -C $(equiv_rtl_work)_lec/frozen
	@$(PYTHON) tools/equiv_rtl_job.py --frozen $(equiv_rtl_work)_lec/frozen --work $(equiv_rtl_work)_lec \
	  --value $(abspath $(EQUIV_RTL_VALUE)) --netlist in/netlist.v $(addprefix --lib ,$(equiv_libs)) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_RTL_BUDGET)
	@echo 'create_clock -name clk -period 0.8928 [get_ports clk]' > $(equiv_rtl_work)_lec/synth/lane_env.sdc
	@$(SYNTH) top lane_env sdc $(equiv_rtl_work)_lec/synth/lane_env.sdc out $(equiv_rtl_work)_lec/synth \
	  files "$(filter-out rtl/lane/rau_lane_value.sv,$(rtl.rau_lane)) $(EQUIV_RTL_VALUE) \
	  $(equiv_rtl_work)_lec/src/stream_source.sv $(equiv_rtl_work)_lec/src/lane_env.sv" \
	  > $(equiv_rtl_work)_lec/synth/synth.log 2>&1 || { tail -20 $(equiv_rtl_work)_lec/synth/synth.log; exit 1; }
	@cp $(equiv_rtl_work)_lec/synth/synth.v $(equiv_rtl_work)_lec/in/netlist.v
	@cp -r $(equiv_rtl_work)_lec/synth/stages $(equiv_rtl_work)_lec/in/stages
	@cd $(equiv_rtl_work)_lec && gatesyn ref --threads $(EQUIV_THREADS) --top lane_env $(addprefix --lib ,$(equiv_libs)) \
	  --findings in/golden.findings -o in/golden.v \
	  $$(for file in $(rtl.rau_lane); do [ -f frozen/$$file ] && echo frozen/$$file; done) \
	  src/stream_source.sv src/lane_env.sv > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	@cd -P $(equiv_rtl_work)_lec && { $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -5 run.log; echo "exit $$status, log in $(equiv_rtl_work)_lec/run.log"; \
	  exit $$status; }
