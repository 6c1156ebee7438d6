# the top after placement: clock tree, global route, detailed route, fill
# and the final layout, its GDS with the partitions' and the views; each
# stage reads the database of the one before
TOP = rau
top_results = $(call results,$(TOP))
top_picture = runs/$(TOP)$(if $(filter b,$(REVISION)),_b)_route.png
TOP_THREADS ?= 6

# the partitions' routed views once they are written, else the views of
# their placement, which serve both corners
partition_view = $(firstword $(wildcard $(call results,$(1))/views/$(1)$(2)) $(call results,$(1))/$(1)$(3))
partition_libs = $(foreach block,$(PARTITIONS),$(call partition_view,$(block),_$(1).lib,.lib))
partition_lefs = $(foreach block,$(PARTITIONS),$(call partition_view,$(block),.lef,.lef))
partition_gds = $(wildcard $(foreach block,$(PARTITIONS),$(call results,$(block))/views/$(block).gds))

# each partition's clock insertion at the slow and fast corners, the mean
# arrival at its registers measured on its routed layout, which the top's
# tree is balanced to
partition_insertion = $(top_results)/partition_insertion.tcl
partition_pin_slew = 30.0

top_env = DESIGN=$(TOP) REVISION=$(REVISION) RESULTS=$(top_results) ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
  PARTITION_INSERTION=$(partition_insertion) \
  RUN_TABLE=runs/table.csv COMMIT=$(shell git rev-parse --short HEAD) \
  VIEWS_SLOW="$(call partition_libs,slow)" VIEWS_TYPICAL="$(call partition_libs,typical)" \
  VIEWS_FAST="$(call partition_libs,fast)"
top_run = $(top_env) SDC=$(call sdc,$(TOP)) $(PNR)
top_scripts = flow/load_top.tcl flow/corners_top.tcl $(call sdc,$(TOP)) $(ROUTER_SETTINGS)
$(top_results)/%: PNR_THREADS = $(TOP_THREADS)

# the kit's files for the GDS
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
gds_lefs ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
gds_cells ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-$(TOP) grt-$(TOP) route-$(TOP) trim-$(TOP) final-$(TOP) gds-$(TOP) views-$(TOP) layout-$(TOP)
cts-$(TOP): $(top_results)/cts.odb
grt-$(TOP): $(top_results)/grt.odb
route-$(TOP): $(top_results)/route.odb
trim-$(TOP): $(top_results)/trim.odb
final-$(TOP): $(top_results)/final.odb
gds-$(TOP): $(top_results)/final.gds
views-$(TOP): $(top_results)/views/$(TOP)_fast.lib
layout-$(TOP): gds-$(TOP) views-$(TOP) $(top_picture)

# release 1.2 takes its tops from release 1.1's layouts by the ECO stage
# (eco/eco.mk); TOP_FLOW=full runs the stages below from the RTL of this
# checkout instead, as release 1.1 did
TOP_FLOW ?= eco
ifeq ($(TOP_FLOW),full)
$(partition_insertion): flow/insertion.tcl $(foreach block,$(PARTITIONS),$(call results,$(block))/views/$(block)_fast.lib)
	@mkdir -p $(@D)
	rm -f $@.new
	for block in $(PARTITIONS); do \
	  results=$(BUILD)/$${block}$(if $(filter b,$(REVISION)),_b); \
	  if [ $$block = rau_lane ]; then results=$(BUILD)/$$block; fi; \
	  for corner in slow fast; do \
	    DESIGN=$$block RESULTS=$$results CORNER=$$corner MODEL_SDC=$$results/views/$${block}_model.sdc \
	      PIN_SLEW=$(partition_pin_slew) OUT=$@.new $(PNR) flow/insertion.tcl \
	      > $(top_results)/insertion_$${block}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	mv $@.new $@

$(top_results)/cts.odb: $(top_results)/place.odb $(partition_insertion) flow/cts_top.tcl flow/clock_top.tcl $(top_scripts)
	INPUT=$< CORNERS="slow fast" $(top_run) flow/cts_top.tcl > $(top_results)/cts.log 2>&1

$(top_results)/grt.odb: $(top_results)/cts.odb $(partition_insertion) flow/grt_top.tcl flow/clock_trim_top.tcl $(top_scripts)
	INPUT=$< CORNERS="slow fast" $(top_run) flow/grt_top.tcl > $(top_results)/grt.log 2>&1

$(top_results)/route.odb: $(top_results)/grt.odb flow/route_top.tcl $(top_scripts)
	INPUT=$< CORNERS="slow fast" $(top_run) flow/route_top.tcl > $(top_results)/route.log 2>&1

$(top_results)/trim.odb: $(top_results)/route.odb flow/trim_top.tcl flow/clock_trim_top.tcl $(partition_insertion) $(top_scripts)
	INPUT=$< CORNERS="slow fast" $(top_run) flow/trim_top.tcl > $(top_results)/trim.log 2>&1

$(top_results)/final.odb: $(top_results)/trim.odb flow/final_top.tcl $(top_scripts)
	INPUT=$< CORNERS="slow fast" $(top_run) flow/final_top.tcl > $(top_results)/final.log 2>&1
endif

$(top_picture): $(top_results)/final.odb flow/route_picture_top.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(partition_lefs)" DEF=$(top_results)/final.def IMAGE=$@ \
	  openroad -no_init -threads 1 -exit flow/route_picture_top.tcl > $(top_results)/route_picture.log 2>&1

# the kit's cells streamed in, then the partitions' layouts, which the
# stream leaves empty; the reader takes relative LEF paths from the DEF's
# folder
$(top_results)/final.gds: $(top_results)/final.odb flow/merge_gds.py flow/gds_blocks_top.py $(partition_gds)
	$(GDS_PYTHON) flow/merge_gds.py --def $(top_results)/final.def --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(abspath $(gds_lefs) $(partition_lefs))) \
	  $(addprefix --gds ,$(abspath $(gds_cells) $(partition_gds))) > $(top_results)/gds.log 2>&1
	$(GDS_PYTHON) flow/gds_blocks_top.py --gds $@ $(addprefix --block ,$(partition_gds)) >> $(top_results)/gds.log 2>&1

# views for the chip, each timing model in a session with its corner alone,
# from constraints without the driving cells, which the model would count
# into every arc
$(top_results)/views/$(TOP)_fast.lib: $(top_results)/final.gds flow/views_top.tcl $(top_scripts)
	@mkdir -p $(@D)
	grep -v set_driving_cell $(call sdc,$(TOP)) > $(@D)/$(TOP)_model.sdc
	for corner in slow typical fast; do \
	  CORNERS=$$corner SDC=$(@D)/$(TOP)_model.sdc $(top_env) $(PNR) flow/views_top.tcl \
	    > $(@D)/$$corner.log 2>&1 || exit 1; \
	done
	cp $(top_results)/final.gds $(@D)/$(TOP).gds
	cp $(top_results)/final.v $(@D)/$(TOP).v
	cp $(top_results)/final.spef $(@D)/$(TOP).spef
	cp constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(@D)/
