# hand-off views of both revisions, one folder a revision and level; the
# lane is the same layout in both
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS = rau_lane rau_prefix rau
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

handoff_results = $(BUILD)/$(1)$(if $(filter b,$(2)),$(if $(filter rau_lane,$(1)),,_b))
handoff_physical = $(HANDOFF_DIR)/work/$(notdir $(1))_physical.v
handoff_sources = $(sort $(foreach revision,a b,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_results,$(level),$(revision)))))
handoff_sdc = $(HANDOFF_DIR)/work/sdc/$(notdir $(1))/$(2)

# layout, netlists and parasitics from the final stage, abstract and
# timing models from the views, constraints of each mode and corner as
# written from the final layout; the views' own copies of the layout must
# match it
define handoff_level
--file $(1) $(2)/final.gds $(1).gds \
--file $(1) $(2)/final.v $(1).v \
--file $(1) $(call handoff_physical,$(2)) $(1)_physical.v \
--file $(1) $(2)/final.spef $(1).spef \
--file $(1) $(2)/views/$(1).lef $(1).lef \
$(foreach corner,$(HANDOFF_CORNERS),--file $(1) $(2)/views/$(1)_$(corner).lib $(1)_$(corner).lib) \
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
--file $(1) $(call handoff_sdc,$(2),$(1)_$(mode)_$(corner).sdc) $(1)_$(mode)_$(corner).sdc)) \
--same $(2)/views/$(1).gds $(2)/final.gds \
--same $(2)/views/$(1).v $(2)/final.v \
$(if $(filter rau,$(1)),--same $(2)/views/$(1).spef $(2)/final.spef) \
--components $(2)/final.def $(call handoff_physical,$(2))
endef

.PHONY: handoff handoff-netlists handoff-sdc handoff-a handoff-b handoff-sdc-check handoff-sdc-test

handoff: layouts
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-netlists handoff-sdc handoff-a handoff-b PNR_THREADS=$(HANDOFF_THREADS) || exit 1; \
	$(MAKE) --no-print-directory handoff-sdc-check PNR_THREADS=$(HANDOFF_THREADS) || exit 1; \
	echo "handoff: $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"

# netlists with every physical cell and the supply pins, written again
# whenever the final database is newer
handoff-netlists:
	@mkdir -p $(HANDOFF_DIR)/work
	@for results in $(handoff_sources); do \
	  netlist=$(HANDOFF_DIR)/work/$$(basename $$results)_physical.v; \
	  test -f $$results/final.odb || { echo "handoff: missing $$results/final.odb"; exit 1; }; \
	  if [ ! -f $$netlist ] || [ $$results/final.odb -nt $$netlist ]; then \
	    echo "handoff: $$netlist from $$results/final.odb"; \
	    DATABASE=$$results/final.odb NETLIST=$$netlist.part $(PNR) scripts/physical_netlist.tcl \
	      > $$netlist.log 2>&1 || { tail -5 $$netlist.log; exit 1; }; \
	    mv $$netlist.part $$netlist; \
	  fi; \
	done

# constraints of each mode and corner in plain commands: the project's own
# read on the final layout with its parasitics and propagated clocks, so
# that each port budget counts from the register nearest the mean clock
# arrival at that corner, then written out by the router with that register
# named. The timer's figures of the same session are kept to check the
# written file against. The top is timed with its revision's partition
# views, one session at a time
handoff-sdc:
	@for results in $(handoff_sources); do \
	  folder=$$(basename $$results); level=$${folder%_b}; tail=$${folder#$$level}; \
	  work=$(HANDOFF_DIR)/work/sdc/$$folder; \
	  mkdir -p $$work; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      name=$${level}_$${mode}_$$corner; \
	      views=""; \
	      if [ $$level = rau ]; then \
	        views="$(BUILD)/rau_lane/views/rau_lane_$$corner.lib $(BUILD)/rau_prefix$$tail/views/rau_prefix_$$corner.lib"; \
	      fi; \
	      rm -f $$work/$$name.sdc $$work/$$name.tsv; \
	      STEP=write DESIGN=$$level MODE=$$mode CORNER=$$corner RESULTS=$$results SDC=constraints/$${level}_$$mode.sdc \
	        BLOCK_LIBS="$$views" OUT=$$work/$$name.sdc FIGURES=$$work/$$name.tsv \
	        $(PNR) scripts/handoff_sdc.tcl > $$work/$$name.log 2>&1 \
	        || { tail -5 $$work/$$name.log; echo "handoff: $$work/$$name.sdc not written"; exit 1; }; \
	      echo "handoff: $$work/$$name.sdc, $$(grep '^write ' $$work/$$name.log)"; \
	    done; \
	  done; \
	done

handoff-a handoff-b: handoff-%: handoff-netlists handoff-sdc
	@$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR)/$* \
	  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level),$(call handoff_results,$(level),$*)))

# each handed-off constraints file: plain commands with the budgets of the
# table, then read in a fresh session with the hand-off netlist, parasitics
# and partition views alone, where it must give the figures of the project's
# own constraints within 0.1 ps
HANDOFF_SDC_BUDGETS = scripts/handoff_sdc_budgets.tsv

handoff-sdc-check:
	@status=0; \
	for revision in a b; do \
	  handoff=$(HANDOFF_DIR)/$$revision; \
	  work=$(HANDOFF_DIR)/work/sdc/check_$$revision; \
	  mkdir -p $$work; \
	  for level in $(HANDOFF_LEVELS); do \
	    folder=$$level$$([ $$revision = b ] && [ $$level != rau_lane ] && echo _b); \
	    for mode in $(HANDOFF_MODES); do \
	      $(PYTHON) scripts/handoff_sdc.py text --budgets $(HANDOFF_SDC_BUDGETS) --level $$level --mode $$mode \
	        $(foreach corner,$(HANDOFF_CORNERS),$$handoff/$$level/$${level}_$${mode}_$(corner).sdc) || status=1; \
	      for corner in $(HANDOFF_CORNERS); do \
	        name=$${level}_$${mode}_$$corner; \
	        views=""; \
	        abstracts=""; \
	        if [ $$level = rau ]; then \
	          views="$$handoff/rau_lane/rau_lane_$$corner.lib $$handoff/rau_prefix/rau_prefix_$$corner.lib"; \
	          abstracts="$$handoff/rau_lane/rau_lane.lef $$handoff/rau_prefix/rau_prefix.lef"; \
	        fi; \
	        rm -f $$work/$$name.tsv; \
	        if STEP=check DESIGN=$$level MODE=$$mode CORNER=$$corner HANDOFF=$$handoff \
	          BLOCK_LIBS="$$views" BLOCK_LEFS="$$abstracts" FIGURES=$$work/$$name.tsv \
	          $(PNR) scripts/handoff_sdc.tcl > $$work/$$name.log 2>&1; then \
	          $(PYTHON) scripts/handoff_sdc.py figures --reference $(HANDOFF_DIR)/work/sdc/$$folder/$$name.tsv \
	            $$work/$$name.tsv || status=1; \
	        else \
	          grep -m 3 -i error $$work/$$name.log; \
	          echo "handoff-sdc: $$handoff/$$level/$$name.sdc does not read alone ($$work/$$name.log)"; \
	          status=1; \
	        fi; \
	      done; \
	    done; \
	  done; \
	done; \
	exit $$status

# the checks on a written file and on the timer's figures, each of which a
# spoilt copy must fail
handoff-sdc-test:
	sh tests/handoff_sdc/run.sh

# revision B's lanes against revision A's: the lane views both tops were
# laid out with, the lane files each revision hands off, the lane cell in
# each merged GDS, each lane's orientation, and the top netlists' proof
LANE_IDENTITY_DEF_A ?= $(BUILD)/rau/final.def
LANE_IDENTITY_DEF_B ?= $(BUILD)/rau_b/final.def
LANE_IDENTITY_GDS_A ?= $(BUILD)/rau/final.gds
LANE_IDENTITY_GDS_B ?= $(BUILD)/rau_b/final.gds
LANE_IDENTITY_STAMP_A ?= $(BUILD)/rau/floorplan.stamp
LANE_IDENTITY_STAMP_B ?= $(BUILD)/rau_b/floorplan.stamp
lane_handoff_files = rau_lane.gds rau_lane.v rau_lane_physical.v rau_lane.spef rau_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rau_lane_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),rau_lane_$(mode)_$(corner).sdc))

.PHONY: lane-identity lane-identity-check lane-identity-test

lane-identity: handoff
	@$(MAKE) --no-print-directory lane-identity-check EQUIV_THREADS=$(HANDOFF_THREADS)

lane-identity-check:
	@status=0; \
	$(GDS_PYTHON) scripts/lane_identity.py --def-a $(LANE_IDENTITY_DEF_A) --def-b $(LANE_IDENTITY_DEF_B) \
	  --gds-a $(LANE_IDENTITY_GDS_A) --gds-b $(LANE_IDENTITY_GDS_B) --lane-gds $(HANDOFF_DIR)/b/rau_lane/rau_lane.gds \
	  --stamp-a $(LANE_IDENTITY_STAMP_A) --stamp-b $(LANE_IDENTITY_STAMP_B) \
	  --view $(BUILD)/rau_lane/views/rau_lane.lef --view $(BUILD)/rau_lane/views/rau_lane_slow.lib \
	  $(foreach file,$(lane_handoff_files),--same "hand-off $(file)" $(HANDOFF_DIR)/a/rau_lane/$(file) $(HANDOFF_DIR)/b/rau_lane/$(file)) \
	  || status=1; \
	$(MAKE) --no-print-directory equiv-revision-rau || status=1; \
	exit $$status

# the check on changed copies of revision B's layout, each of which it must
# fail
lane-identity-test: handoff
	$(GDS_PYTHON) tests/lane_identity/changed_copies.py --cases tests/cases/lane_identity/changes.txt \
	  --def $(LANE_IDENTITY_DEF_B) --gds $(LANE_IDENTITY_GDS_B) --out $(BUILD)/lane_identity \
	  --make "$(MAKE) --no-print-directory lane-identity-check EQUIV_THREADS=$(HANDOFF_THREADS)"
