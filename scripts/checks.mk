# scan flush, known control outputs after reset, and floorplan and scan
# targets of the layouts; each reads what the flow has built and fails when
# a file is missing
DFT_DIR = $(BUILD)/dft
DFT_TAIL = $(if $(filter b,$(REVISION)),_b)
REVISION ?= a
FLUSH_STAGE ?= place
LAYOUT_STAGE ?= place

.PHONY: scan-flush xcheck check-layout dft-checks

# the top's own chains in its netlist, the partitions as black boxes whose
# chains are one flop each; the partitions' chains at their own level
flush_netlist.rau_lane = $(BUILD)/rau_lane/$(FLUSH_STAGE).v
flush_netlist.rau_prefix = $(BUILD)/rau_prefix$(DFT_TAIL)/$(FLUSH_STAGE).v
flush_netlist.rau = $(BUILD)/rau$(DFT_TAIL)/$(FLUSH_STAGE).v
flush_blocks.rau = --block $(flush_netlist.rau_lane) --block $(flush_netlist.rau_prefix)

DFT_LEVELS ?= rau_lane rau_prefix rau

scan-flush:
	@status=0; \
	for level in $(DFT_LEVELS); do \
	  case $$level in \
	    rau_lane) netlist=$(flush_netlist.rau_lane); blocks= ;; \
	    rau_prefix) netlist=$(flush_netlist.rau_prefix); blocks= ;; \
	    rau) netlist=$(flush_netlist.rau); blocks="$(flush_blocks.rau)" ;; \
	  esac; \
	  echo "== scan flush $$level ($$netlist)"; \
	  $(PYTHON) scripts/scan_flush.py $$netlist --level $$level $$blocks --out $(DFT_DIR)/scan/$$level \
	    --simulator "$(SIM_FOUR_STATE)" || status=1; \
	done; \
	exit $$status

# release 1.2's top: the patched copy of the RTL and its synthesized netlist
xcheck: $(BUILD)/eco/rau/synth.v
	$(PYTHON) scripts/xcheck.py --out $(DFT_DIR)/xcheck --simulator "$(SIM_FOUR_STATE)" \
	  --rtl rau_lane rau_prefix rau --rtl-root $(BUILD)/eco/src \
	  --netlist rau_lane=$(BUILD)/rau_lane/synth.v rau_prefix=$(BUILD)/rau_prefix/synth.v rau=$(BUILD)/eco/rau/synth.v \
	  --block $(BUILD)/rau_lane/synth.v --block $(BUILD)/rau_prefix/synth.v

check-layout:
	@status=0; \
	$(if $(filter rau_lane,$(DFT_LEVELS)),$(PYTHON) scripts/check_layout.py $(BUILD)/rau_lane/$(LAYOUT_STAGE).def \
	  --level rau_lane || status=1;) \
	$(if $(filter rau_prefix,$(DFT_LEVELS)),$(PYTHON) scripts/check_layout.py \
	  $(BUILD)/rau_prefix$(DFT_TAIL)/$(LAYOUT_STAGE).def --level rau_prefix --revision $(REVISION) || status=1;) \
	$(if $(filter rau,$(DFT_LEVELS)),$(PYTHON) scripts/check_layout.py $(BUILD)/rau$(DFT_TAIL)/$(LAYOUT_STAGE).def \
	  --level rau --revision $(REVISION) $(if $(filter final,$(LAYOUT_STAGE)),--lef \
	  $(BUILD)/rau_lane/views/rau_lane.lef --lef $(BUILD)/rau_prefix$(DFT_TAIL)/views/rau_prefix.lef) || status=1;) \
	exit $$status

dft-checks:
	@status=0; \
	for step in scan-flush xcheck check-layout; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status
