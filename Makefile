# Teulon-URPF block build
SHELL := /bin/bash
NUM_CORES ?= 8
REV ?= base
SIGNOFF_CONFIG := signoff/teulon_urpf.toml

# A stage is redone when its inputs' content changes, not their dates: files
# whose content is as recorded in the build folder get their recorded dates
# back before make compares them (scripts/content_stamps.py).
CONTENT_STAMPS := $(shell python3 scripts/content_stamps.py restore build)

.PHONY: all test ci model cases bench revision-bench revision-function mutants coverage early checks signoff rtl-synth clean

all: place

include flow/flow.mk
include flow/backend.mk
include flow/ir.mk
include flow/eco.mk

# reference model and test cases
model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# testbench on a functional revision, REV=eco1 or REV=eco2
revision-bench: revision
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --only lock,design,bench --out build/signoff/$(REV)-bench -j $(NUM_CORES)

# bench, coverage and mutants on a functional revision, REV=eco1 or REV=eco2
revision-function: revision
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --only lock,design,bench,coverage,mutants --out build/signoff/$(REV)-function -j $(NUM_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# continuous integration: model, bench, mutants, flow through placement
ci:
	scripts/ci.sh

test: ci

signoff:
	scripts/signoff.sh

# The rtl check on the synthesized netlist, read from the floorplan database,
# which stands in for the rtl check of the final netlist (signoff/pending).
# A revision's netlist is judged against its own patched RTL (REV=eco1).
rtl-synth: $(FLOW_BUILD)/floorplan/teulon_urpf.odb
	mkdir -p build/floorplan/synth build/floorplan/final
	ln -sfn ../../$(REV)/synth/teulon_urpf.v build/floorplan/synth/teulon_urpf.v
	ln -sfn ../../$(REV)/floorplan/teulon_urpf.odb build/floorplan/final/teulon_urpf.odb
	signoff run $(SIGNOFF_CONFIG) -D rev=floorplan -D design=$(DESIGN_JSON) --only lock,design,rtl --out build/signoff/rtl-synth-$(REV) -j $(NUM_CORES)

clean:
	rm -rf build/$(REV) build/signoff
