# clock arrival of the top's register groups, port registers by interface
# and registers facing each partition, at every corner of the whole runs;
# the plan holds every port register within 30 ps of the top's mean
CLOCK_GROUPS_SOURCE ?= $(BUILD)/signoff

.PHONY: clock-groups
clock-groups:
	@status=0; \
	for revision in a b; do \
	  echo "clock groups, revision $$revision"; \
	  $(PYTHON) scripts/clock_groups.py $(CLOCK_GROUPS_SOURCE)/rau-$$revision || status=1; \
	done; \
	exit $$status
