# Sienna-MCC build

SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3

.PHONY: all test ci bench bench-top bench-part early signoff model clean

all: test

include flow/flow.mk
include flow/top.mk
-include model/model.mk

# Run the bench and the sign-off front checks at both levels
bench: bench-top bench-part

bench-top:
	signoff run signoff/sienna_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_top

bench-part:
	signoff run signoff/sienna_part.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_part

# Check the reference model
model-test:
	$(PYTHON) -m pytest -q tests

# Run everything that CI runs
test: ci

ci:
	bash .ci/checks.sh

clean:
	rm -rf build/*
