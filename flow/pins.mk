# Pin orders of both levels for the integration guide

PINS_BUILD  ?= build
PINS_CPUS   ?= 14
PINS_LEVELS := sienna_part sienna_top
PINS_FILES  := $(foreach level,$(PINS_LEVELS),doc/pins/$(level).csv)
PINS_ODB_PY  = taskset -c $(PINS_CPUS) openroad -no_splash -exit -python

.PHONY: doc-pins pins-force

doc-pins: $(PINS_FILES)

# Write each level's pin order from its floorplan database
# The script runs on every call, since a checkout can leave a committed
# order newer than the database it came from.
$(PINS_FILES): doc/pins/%.csv: $(PINS_BUILD)/%/2_floorplan.odb scripts/pin_order.py pins-force
	$(PINS_ODB_PY) scripts/pin_order.py $< $@
