# Gafftopsail-TF build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk

.PHONY: all cases model-test bench ci signoff signoff-partition signoff-ci early-fit_partition early-gafftopsail clean

all: layout

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model

# Testbench runs on the RTL
bench:
	tb/run.sh

# Whole sign-off of both levels, one run at a time
# The top is built by a second make, which reads the partition's slow view once it exists,
# so that synthesis of the top sees the partition's timing. Both runs go ahead, and the
# target fails if either does.
signoff:
	$(MAKE) final-fit_partition
	$(MAKE) final-gafftopsail
	status=0; \
	signoff run signoff/fit_partition.toml || status=1; \
	signoff run signoff/gafftopsail.toml || status=1; \
	exit $$status

signoff-partition:
	$(MAKE) final-fit_partition
	signoff run signoff/fit_partition.toml

# Sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/fit_partition.toml --only lock,design,bench --out build/signoff/ci-fit_partition
	signoff run signoff/gafftopsail.toml --only lock,design,bench --out build/signoff/ci-gafftopsail

# Constraints and taps before routing
early-fit_partition: build/fit_partition/4_gplace.odb
	signoff run signoff/fit_partition.toml --early build/fit_partition/4_gplace.def --out build/signoff/early-fit_partition

early-gafftopsail: build/gafftopsail/synth.v
	signoff run signoff/gafftopsail.toml --early build/gafftopsail/synth.v --out build/signoff/early-gafftopsail

# Every check that CI runs, with a summary line
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
