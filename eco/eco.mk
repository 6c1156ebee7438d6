# release 1.2: the tops are release 1.1's routed layouts, rebuilt from the
# release commit with that commit's own scripts, plus a scripted ECO that
# takes in the changed RTL; the partitions are built as before

ECO_BASE_COMMIT ?= 4e5a780
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
# applied in this order: TILE_CYCLES, then the AHB-Lite slave's wait state
# after hresetn
ECO_PATCH = eco/tile_cycles.patch eco/fabric_reset.patch

# registers and the clock gate that the change adds; any other register
# that the base lacks stops the cone step
ECO_ADDED = u_tile.tile_cycles* u_ahb.cycles_value* u_ahb.phase_cycles u_tile.u_count_cg.u_icg u_ahb.u_fabric_sample.*

# release 1.1, built in a work tree of its commit under the build folder
BASE_TREE = $(BUILD)/base/tree
BASE_BUILD = $(BASE_TREE)/build
base_results = $(BASE_BUILD)/rau$(if $(filter b,$(REVISION)),_b)

# the tops' floorplans, and the lane views they were laid out with, are the
# base's
LANE_IDENTITY_STAMP_A = $(BASE_BUILD)/rau/floorplan.stamp
LANE_IDENTITY_STAMP_B = $(BASE_BUILD)/rau_b/floorplan.stamp

.PHONY: base base-check partitions-check eco-sources eco-synth eco-cones eco-frozen-list eco-cones-test eco-new-paths eco-picture eco-power

base: $(BASE_TREE)/built

$(BASE_TREE)/built:
	@git cat-file -e $(ECO_BASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "base: commit $(ECO_BASE_COMMIT) of release 1.1 is not in this checkout (a shallow clone?);"; \
	  echo "base: release 1.2's tops are made only from release 1.1's layouts, so nothing is built"; exit 1; }
	@mkdir -p $(dir $(BASE_TREE))
	@if [ ! -e $(BASE_TREE)/.git ]; then git worktree prune; git worktree add --detach $(BASE_TREE) $(ECO_BASE_COMMIT); fi
	@[ "$$(git -C $(BASE_TREE) rev-parse --short=7 HEAD)" = "$(ECO_BASE_COMMIT)" ] || { \
	  echo "base: $(BASE_TREE) is not at $(ECO_BASE_COMMIT)"; exit 1; }
	$(MAKE) -C $(BASE_TREE) --no-print-directory layouts BUILD=build > $(dir $(BASE_TREE))/layouts.log 2>&1 || { \
	  tail -20 $(dir $(BASE_TREE))/layouts.log; exit 1; }
	$(PYTHON) eco/base_check.py --build $(BASE_BUILD) --sums runs/release_1.1_layouts.md5 --record runs/table.csv \
	  --table $(BASE_TREE)/runs/table.csv --commit $(ECO_BASE_COMMIT) > $(dir $(BASE_TREE))/base_check.txt; \
	  status=$$?; cat $(dir $(BASE_TREE))/base_check.txt; exit $$status
	touch $@

base-check: base
	$(PYTHON) eco/base_check.py --build $(BASE_BUILD) --sums runs/release_1.1_layouts.md5 --record runs/table.csv \
	  --table $(BASE_TREE)/runs/table.csv --commit $(ECO_BASE_COMMIT)

# the partitions of release 1.2, built in the checkout, against release 1.1's
partitions-check: layouts-partitions
	$(PYTHON) eco/base_check.py --build $(BUILD) --sums runs/release_1.1_layouts.md5 \
	  --levels rau_lane rau_prefix rau_prefix_b

# sources of release 1.2: the checkout's RTL, bench, model and unit benches
# with the change applied to a copy, and a design file that names the copy
eco_inputs = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.txt tb/models/*.sv model/*.py tests/unit/* tests/cases/units/*)) design.json \
  $(ECO_PATCH) eco/sources.py

$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(eco_inputs))

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r tests/cases/units $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCH); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/sources.py --copy $(ECO_SRC) --design $(ECO_SRC)/design.json > $@

eco-sources: $(ECO_DIR)/design.json

# the changed RTL with the release's synthesis settings
# with the source files that the patches add
ECO_NEW_RTL = rtl/common/rau_level_sample.sv
eco_rtl = $(addprefix $(ECO_SRC)/,$(rtl.rau) $(ECO_NEW_RTL))

$(ECO_DIR)/rau/synth.stamp: $(ECO_DIR)/design.json
	$(call stamp,$(eco_rtl) $(call sdc,rau) $(SYNTH_SCRIPT))

$(ECO_DIR)/rau/synth.v: $(ECO_DIR)/rau/synth.stamp
	$(SYNTH) top rau sdc $(call sdc,rau) out $(ECO_DIR)/rau files "$(eco_rtl)" boxes "$(boxes.rau)" \
	  > $(ECO_DIR)/rau/synth.log 2>&1

eco-synth: $(ECO_DIR)/rau/synth.v

# changed points and their cones, against the base's synthesized netlist;
# nets of the base that both revisions' layouts still hold are reused
eco_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(eco_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
eco_boxes = $(BUILD)/rau_lane/views/rau_lane_slow.lib $(BUILD)/rau_prefix/views/rau_prefix_slow.lib

$(ECO_DIR)/cones/patch.tcl: $(ECO_DIR)/rau/synth.v $(BASE_TREE)/built eco/cones.py $(eco_boxes)
	$(PYTHON) eco/cones.py --base $(BASE_BUILD)/rau/synth.v --new $(ECO_DIR)/rau/synth.v --top rau \
	  $(addprefix --lib ,$(eco_libs)) $(addprefix --box ,$(eco_boxes)) $(addprefix --added ,$(ECO_ADDED)) \
	  --layout $(BASE_BUILD)/rau/final.v --layout $(BASE_BUILD)/rau_b/final.v \
	  --work $(ECO_DIR)/cones > $(ECO_DIR)/cones.log 2>&1 || { tail -5 $(ECO_DIR)/cones.log; exit 1; }
	head -2 $(ECO_DIR)/cones.log

eco-cones: $(ECO_DIR)/cones/patch.tcl

# the ECO on each revision's routed top: patch, placement, repair of the
# patch and routing; repair on the routed patch; then fill and the final
# files as in the release's own final stage
eco_run = $(top_env) SDC=$(call sdc,$(TOP)) PATCH=$(ECO_DIR)/cones/patch.tcl $(PNR)

$(top_results)/eco_route.odb: $(BASE_TREE)/built $(ECO_DIR)/cones/patch.tcl eco/patch_top.tcl eco/tree_wires.tcl $(top_scripts) \
  $(foreach block,$(PARTITIONS),$(call results,$(block))/views/$(block)_fast.lib)
	@mkdir -p $(@D)
	INPUT=$(base_results)/final.odb CORNERS="slow fast" $(eco_run) eco/patch_top.tcl > $(top_results)/eco_patch.log 2>&1

# the base's own worst setup and hold at this stage, from the rebuild's run
# table (final row: setup at the slow corner, hold at the fast one)
base_final = awk -F, '$$1 == "final" && $$11 == "rau" && $$12 == "$(REVISION)" { value = $$$(1) } END { print value }' \
  $(BASE_TREE)/runs/table.csv

$(top_results)/eco.odb: $(top_results)/eco_route.odb eco/repair_top.tcl eco/tree_wires.tcl $(top_scripts)
	setup=$$($(call base_final,2)); hold=$$($(call base_final,7)); \
	[ -n "$$setup" ] && [ -n "$$hold" ] || { echo "no final row of the base in $(BASE_TREE)/runs/table.csv"; exit 1; }; \
	BASE_SETUP=$$setup BASE_HOLD=$$hold INPUT=$< CORNERS="slow fast" $(eco_run) eco/repair_top.tcl \
	  > $(top_results)/eco_repair.log 2>&1

$(top_results)/final.odb: $(top_results)/eco.odb flow/final_top.tcl $(top_scripts)
	INPUT=$< CORNERS="slow fast" $(top_run) flow/final_top.tcl > $(top_results)/final.log 2>&1

# the except list of the sign-off's frozen check, from the ECO's record of
# the cells that it added and removed
eco-frozen-list:
	$(PYTHON) eco/frozen_list.py --cells $(top_results)/eco_cells.txt --revision $(REVISION) \
	  > signoff/rau_eco_frozen_$(REVISION).toml

# the cone step stops on a base whose register of a changed cone carries
# another name
eco-cones-test: $(ECO_DIR)/rau/synth.v $(BASE_TREE)/built $(eco_boxes)
	sh tests/eco/cones_bad_base.sh $(BASE_BUILD)/rau/synth.v $(ECO_DIR)/rau/synth.v $(ECO_DIR)/cones_test \
	  $(addprefix --lib ,$(eco_libs)) $(addprefix --box ,$(eco_boxes)) $(addprefix --added ,$(ECO_ADDED))

# worst slack of the paths through the ECO's cells, by mode and corner, for
# the run record
eco-new-paths:
	for sdc in $(call sdc,$(TOP)) constraints/$(TOP)_shift.sdc; do \
	  INPUT=$(top_results)/final.odb CORNERS="slow fast" $(top_env) SDC=$$sdc $(PNR) eco/new_paths.tcl \
	    > $(top_results)/new_paths_$$(basename $$sdc .sdc).log 2>&1 || { tail -3 $(top_results)/new_paths_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	cat $(top_results)/new_paths_*.txt

# the patched region of the layout, framed on the ECO's cells
eco_picture = runs/$(TOP)$(if $(filter b,$(REVISION)),_b)_eco_region.png

eco-picture: $(top_results)/final.odb eco/picture_region.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(partition_lefs)" DEF=$(top_results)/final.def CELLS=$(top_results)/eco_cells.txt \
	  IMAGE=$(eco_picture) openroad -no_init -threads 1 -exit eco/picture_region.tcl > $(top_results)/eco_picture.log 2>&1 \
	  || { tail -5 $(top_results)/eco_picture.log; exit 1; }
	grep "picture:" $(top_results)/eco_picture.log

# the tops' workload power against release 1.1's record (the sign-off
# record of commit 81d7b6e) and the new logic's own share of it
ECO_BASE_RECORD ?= 81d7b6e

eco-power:
	@base=$$(git show $(ECO_BASE_RECORD):runs/signoff.csv | awk -F, '$$1 == "rau-$(REVISION)" && $$2 == "power_mw" { print $$3 }'); \
	[ -n "$$base" ] || { echo "no power_mw of rau-$(REVISION) in the record of $(ECO_BASE_RECORD)"; exit 1; }; \
	$(PYTHON) eco/power_share.py --instances $(BUILD)/signoff/rau-$(REVISION)/power/instances.tsv \
	  --cells $(top_results)/eco_cells.txt --report $(BUILD)/signoff/rau-$(REVISION)/report.json --base-mw $$base
