SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/ebp.toml

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
-include checks/checks.mk

.PHONY: help ci bench mutants coverage function early model model-test times signoff hold-report units-picture

help:
	@echo "make ci        checks run on every landing"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   full rebuild to GDS, then the sign-off run and the project checks"
	@echo "make model     Murphi models of the miss protocol and the consume pipeline"

# a fresh checkout gets commit times, so a kept build folder rebuilds only what changed
times:
	bash tools/commit_times.sh

model-test:
	python3 model/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j 4 --out build/signoff-bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff-mutants

# from the RTL freeze on, coverage runs on every landing beside the mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j 4 --out build/signoff-coverage

early: build/ebp/3_place.odb
	signoff run $(CONFIG) --early build/ebp/3_place.odb -j 4 --out build/signoff-early

model:
	bash model/murphi/run.sh

ci: model-test check-xprop check-control-reset function early check-floorplan

# the whole rebuild to GDS, the repair on sign-off's parasitics and the
# sign-off run, then the project's own checks on the repaired database with
# sign-off's parasitics of each corner; every part runs, and any failure fails
# the target
signoff:
	status=0; \
	$(MAKE) signoff-final || status=1; \
	$(MAKE) -k checks EBP_DB=build/ebp/eco/6_final.odb EBP_SPEF_SS=build/signoff-full/parasitics/SS.spef \
		EBP_SPEF_FF=build/signoff-full/parasitics/FF.spef EBP_MODEL_VIEWS=build/ebp/views \
		EBP_PINS_VIEWS=build/ebp/views || status=1; \
	exit $$status

# hold buffers by the kind of endpoint that they serve, on the tree stage's
# database or, with EBP_SPEF_SS and EBP_SPEF_FF, on a routed one
EBP_HOLD_DB ?= build/ebp/4_cts.odb

hold-report:
	mkdir -p build
	set -o pipefail; EBP_IN=$(EBP_HOLD_DB) EBP_CORNERS="slow fast" $(EBP_OPENROAD) flow/scripts/hold_report.tcl \
		| tee build/hold_report.log

# the README's picture: the final layout's flip-flops coloured by unit
units-picture: build/ebp/eco/6_final.odb flow/scripts/picture.tcl
	mkdir -p doc/images
	EBP_IN=$< EBP_OUT=doc/images/units.png EBP_PICTURE_WIDTH=360 $(EBP_OPENROAD) flow/scripts/picture.tcl
