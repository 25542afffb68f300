# Fredonia-GSE: bench, protocol models, physical flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tb/bench.mk
include flow/flow.mk
include flow/handoff.mk
-include model/model.mk
-include scripts/scripts.mk
-include scripts/checks.mk

SIGNOFF_CONFIG := signoff/gse.toml

.PHONY: ci ci-function signoff signoff-function

# CI
# The function checks on the RTL, then the flow through global placement with the early sign-off and the
# floorplan check.
# The function checks and the flow share no files, so they run side by side.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci-function

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

# The whole flow to GDS, the sign-off run, and the project's own checks of the final layout. The project's checks run
# while the sign-off run goes on in the background; every check runs, and the target fails at the end if any of
# them failed.
PROJECT_CHECKS := scan-shift reset-sim clock-report clock-layers cell-share
SIGNOFF_FLAGS ?=                          # --record after a change that moves the main figures

signoff: $(GSE_BUILD)/final.odb handoff
	@mkdir -p $(GSE_BUILD)/logs; failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(GSE_BUILD)/logs/signoff_run.log 2>&1 & signoff_pid=$$!; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_SPEF=$(GSE_BUILD)/final.spef || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(GSE_BUILD)/logs/signoff_run.log; \
	python3 scripts/read_to_line.py build/signoff/gse/report.json || failed="$$failed read-to-line"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
