# ---------------------------------------------------------------------------
# Makefile : builds, tests and signs off CEANOTHUS-DET
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
PYTHON      ?= python3

.PHONY: all test test-ci cases model-test bench bench-engine bench-top signoff signoff-engine signoff-top signoff-scripts final-images clock-images clean

all: test

# Reference model and cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_coeff_pkg.py
	$(PYTHON) model/gen_cases.py

# Function
bench-engine:
	signoff run signoff/det_engine.toml --only lock,design,bench

bench-top:
	signoff run signoff/ceanothus_det.toml --only lock,design,bench

bench: bench-engine bench-top

test: model-test bench

# Physical design stages of each level
# The release 1.2 ECO of the release 1.1 top (ceanothus_det_eco.mk) is kept
# in the tree for its record and runs at commit 9ba1b97 only.
include $(filter-out flow/ceanothus_det_eco.mk,$(wildcard flow/*.mk))
include $(wildcard scripts/*/*.mk)

# Pictures of both final layouts, for runs/images
final-images: det_engine_final ceanothus_det_final
	@mkdir -p $(BUILD)/images
	$(or $(PYTHON_EXE),$(PYTHON)) flow/scripts/common/gds_image.py $(BUILD)/det_engine/6_final.gds $(BUILD)/images/det_engine_final.png 600 20,30,40,50,60 99
	$(or $(PYTHON_EXE),$(PYTHON)) flow/scripts/common/gds_image.py $(BUILD)/ceanothus_det/6_final.gds $(BUILD)/images/ceanothus_det_final.png 900 20,30,40,50,60,90 1

# Pictures of both final clock trees, for runs/images. They read the final
# databases as they stand and never start the flow.
CLOCK_TREE := openroad -exit -no_init -no_splash -threads 4 flow/scripts/common/clock_tree.tcl
CLOCK_IMAGE := $(or $(PYTHON_EXE),$(PYTHON)) flow/scripts/common/clock_tree_image.py

clock-images:
	@for db in $(BUILD)/det_engine/6_final.odb $(BUILD)/ceanothus_det/6_final.odb; do \
	  test -f $$db || { echo "clock-images: $$db is missing, build that level to its final stage first"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/images
	CLOCK_TREE_DB=$(BUILD)/det_engine/6_final.odb CLOCK_TREE_PORTS=clk_ch \
	  CLOCK_TREE_FILE=$(BUILD)/images/det_engine_clock_tree.txt $(CLOCK_TREE)
	$(CLOCK_IMAGE) $(BUILD)/images/det_engine_clock_tree.txt $(BUILD)/images/det_engine_clock_tree.png 600
	CLOCK_TREE_DB=$(BUILD)/ceanothus_det/6_final.odb CLOCK_TREE_PORTS="clk_ch clk_wr pclk" \
	  CLOCK_TREE_FILE=$(BUILD)/images/ceanothus_det_clock_tree.txt $(CLOCK_TREE)
	$(CLOCK_IMAGE) $(BUILD)/images/ceanothus_det_clock_tree.txt $(BUILD)/images/ceanothus_det_clock_tree.png 900

# Whole sign-off from a clean checkout: both levels to GDS, the command at
# each level, then the project's own scripts. Each step is a make of its
# own, so that views and databases are read after the step before has
# written them. The two levels' sign-offs share only the engine's views,
# so 'make -j2 signoff' runs the engine's beside the top's build and the
# top's own sign-off. 'make -k
# signoff' carries on past a level that fails. SIGNOFF_ARGS pins the
# command's cores, and adds --record once the figures have moved.
SIGNOFF_ARGS ?= -j 8

.PHONY: signoff-engine-build signoff-top-build

signoff: signoff-engine signoff-top signoff-scripts

signoff-engine-build:
	$(MAKE) --no-print-directory det_engine_final
	$(MAKE) --no-print-directory det_engine_views ENGINE_VIEW_SOURCE=6_final

signoff-engine: signoff-engine-build
	signoff run signoff/det_engine.toml $(SIGNOFF_ARGS)

signoff-top-build: signoff-engine-build
	$(MAKE) --no-print-directory ceanothus_det_final

signoff-top: signoff-top-build
	signoff run signoff/ceanothus_det.toml $(SIGNOFF_ARGS)

# Each group runs even if an earlier one failed.
signoff-scripts: signoff-engine signoff-top
	status=0; \
	$(MAKE) --no-print-directory -k scan-sim capture-sim || status=1; \
	$(MAKE) --no-print-directory -k scan-sim-top capture-sim-top || status=1; \
	$(MAKE) --no-print-directory -k reset-sim phase-report || status=1; \
	$(MAKE) --no-print-directory -k measure || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/det_engine $(BUILD)/ceanothus_det $(BUILD)/signoff

# Landing checks, as CI runs them
test-ci:
	tests/run_checks.sh
