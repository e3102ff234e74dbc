# Sienna-MCC build

SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3

.PHONY: all test ci bench bench-top bench-part signoff signoff-part signoff-top scan-shift part-scan-shift top-scan-shift scan-shift-final part-scan-shift-final top-scan-shift-final pictures model-test clean handoff handoff-excerpts doc-pins doc-skew doc-hold

all: test

include flow/flow.mk
include flow/top.mk
-include model/model.mk
-include flow/checks.mk
include flow/handoff.mk
include flow/pins.mk
include flow/docs.mk

# Run the bench and the sign-off front checks at both levels
bench: bench-top bench-part

bench-top:
	signoff run signoff/sienna_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_top

bench-part:
	signoff run signoff/sienna_part.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_part

# Whole sign-off of each level on its final database
# The top's run reads the partition's, so the partition goes first.
signoff-part: build/sienna_part/9_final.odb
	signoff run signoff/sienna_part.toml -j $(THREADS) --out build/signoff/sienna_part

signoff-top: build/sienna_top/8_final.odb signoff-part
	signoff run signoff/sienna_top.toml -j $(THREADS) --out build/signoff/sienna_top

# Rebuild both levels to GDS, sign them off, and run the project's own checks
signoff: signoff-part signoff-top
	$(MAKE) checks

# Shift a pattern through every scan chain of each placed level
scan-shift: part-scan-shift top-scan-shift

part-scan-shift: build/sienna_part/5_place.odb
	taskset -c $(PART_CPUS) $(PYTHON) tests/scan_shift.py part

top-scan-shift: build/sienna_top/4_3_place_dp.odb build/sienna_part/5_place.odb
	taskset -c $(TOP_CPUS) $(PYTHON) tests/scan_shift.py top

# The same on the final databases, whose chains the partition's clock tree
# stage has ordered again. These read a finished build and start no stage.
scan-shift-final: part-scan-shift-final top-scan-shift-final

part-scan-shift-final:
	taskset -c $(PART_CPUS) $(PYTHON) tests/scan_shift.py part --database build/sienna_part/9_final.odb \
	  --out build/scan_shift/part_final

top-scan-shift-final:
	taskset -c $(TOP_CPUS) $(PYTHON) tests/scan_shift.py top --database build/sienna_top/8_final.odb \
	  --block-database build/sienna_part/9_final.odb --out build/scan_shift/top_final

# Layout pictures of the routed levels for runs/
PICTURE_RUN = $(PYTHON_EXE) flow/scripts/picture.py

# The top's picture draws the partition's own cells and macros inside each instance
pictures: build/sienna_part/9_final.odb build/sienna_top/8_final.odb
	PICTURE_DEF=build/sienna_part/9_final.def PICTURE_LEFS="$(PART_LEFS)" PICTURE_PNG=runs/sienna_part_final.png PICTURE_PIXELS=700 $(PICTURE_RUN)
	PICTURE_DEF=build/sienna_top/8_final.def PICTURE_BLOCK_DEF=build/sienna_part/9_final.def PICTURE_LEFS="$(TOP_LEFS) $(filter-out $(TOP_LEFS),$(PART_LEFS)) $(CURDIR)/build/part_views/sienna_part.lef" PICTURE_PNG=runs/sienna_top_final.png PICTURE_PIXELS=900 $(PICTURE_RUN)

# Check the reference model
model-test:
	$(PYTHON) -m pytest -q tests

# Run everything that CI runs
test: ci

ci:
	bash .ci/checks.sh

clean:
	rm -rf build/*
