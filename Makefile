# Wentletrap-HARQ build and sign-off targets

SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := harq_lane harq_top

.PHONY: help model model-test bench bench-lane bench-top mutants ci clean signoff views views-check

help:
	@echo "targets: model model-test bench mutants lane-synth lane-place early ci signoff views views-check"

# reference model and protocol models
model-test:
	python3 -m unittest discover -s model -v

model:
	command -v rumur >/dev/null || apt-get install -y rumur
	MODEL_WORK_DIR=$(CURDIR)/build/murphi model/murphi/run.sh

# bench on RTL at both levels
bench: bench-lane bench-top

bench-lane:
	signoff run signoff/harq_lane.toml --only lock,design,bench --out build/signoff/bench_lane

bench-top:
	signoff run signoff/harq_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/harq_lane.toml --only mutants --out build/signoff/mutants_lane
	signoff run signoff/harq_top.toml --only mutants --out build/signoff/mutants_top

include flow/variants.mk
include flow/stamps.mk
include flow/flow.mk
include flow/harq_top.mk
include flow/own_checks.mk
include flow/flat_checks.mk
include flow/views.mk

# every level from a clean checkout to GDS, sign-off and the project's own checks;
# hours, outside CI
signoff:
	scripts/signoff_all.sh

# the README's test command: what CI runs on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
