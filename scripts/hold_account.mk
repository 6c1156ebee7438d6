# hold cells and repeaters of every level by the interface or unit that
# they serve, from each level's final database and extraction, timed as the
# flow's final stage times it; the stage databases tell when each was added
HOLD_ACCOUNT_SOURCE ?= $(BUILD)
HOLD_ACCOUNT_DIR ?= $(BUILD)/hold_account
HOLD_ACCOUNT_LEVELS ?= rau_lane rau_prefix-a rau_prefix-b rau-a rau-b
HOLD_ACCOUNT_THREADS ?= 4

hold_account_design = $(firstword $(subst -, ,$(1)))
hold_account_tail = $(if $(filter b,$(word 2,$(subst -, ,$(1)))),_b)
hold_account_results = $(HOLD_ACCOUNT_SOURCE)/$(call hold_account_design,$(1))$(call hold_account_tail,$(1))
hold_account_stages = place cts grt route $(if $(filter rau,$(call hold_account_design,$(1))),trim)
hold_account_views = $(HOLD_ACCOUNT_SOURCE)/rau_lane/views/rau_lane_$(2).lib \
  $(HOLD_ACCOUNT_SOURCE)/rau_prefix$(call hold_account_tail,$(1))/views/rau_prefix_$(2).lib
hold_account_env = DESIGN=$(call hold_account_design,$(1)) REVISION=$(or $(word 2,$(subst -, ,$(1))),a) \
  RESULTS=$(call hold_account_results,$(1)) OUT=$(HOLD_ACCOUNT_DIR)/$(1) \
  SDC=constraints/$(call hold_account_design,$(1))_func.sdc ROUTER_SETTINGS=$(ROUTER_SETTINGS) BLOCK_VIEWS= \
  CORNERS="slow fast" VIEWS_SLOW="$(call hold_account_views,$(1),slow)" VIEWS_FAST="$(call hold_account_views,$(1),fast)"

.PHONY: hold-account

hold-account-%: PNR_THREADS = $(HOLD_ACCOUNT_THREADS)
hold-account-%:
	@rm -rf $(HOLD_ACCOUNT_DIR)/$*
	@mkdir -p $(HOLD_ACCOUNT_DIR)/$*/stages
	@for stage in $(call hold_account_stages,$*); do \
	  DATABASE=$(call hold_account_results,$*)/$$stage.odb OUT=$(HOLD_ACCOUNT_DIR)/$*/stages/$$stage.tsv \
	    $(PNR) scripts/cell_account.tcl > $(HOLD_ACCOUNT_DIR)/$*/stages/$$stage.log 2>&1 \
	    || { echo "hold-account: $* $$stage failed"; tail -3 $(HOLD_ACCOUNT_DIR)/$*/stages/$$stage.log; exit 1; }; \
	done
	@if [ $(call hold_account_design,$*) = rau ]; then \
	  cp $(call hold_account_results,$*)/partition_insertion.tcl $(HOLD_ACCOUNT_DIR)/$*/ || exit 1; \
	fi
	$(call hold_account_env,$*) $(PNR) scripts/hold_account.tcl > $(HOLD_ACCOUNT_DIR)/$*/session.log 2>&1 \
	  || { tail -5 $(HOLD_ACCOUNT_DIR)/$*/session.log; exit 1; }

hold-account: $(addprefix hold-account-,$(HOLD_ACCOUNT_LEVELS))
	$(PYTHON) scripts/hold_account.py --dir $(HOLD_ACCOUNT_DIR) --levels $(HOLD_ACCOUNT_LEVELS)
