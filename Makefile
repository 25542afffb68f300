# Fredonia-GSE: bench, protocol models, physical flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tb/bench.mk
include flow/flow.mk
-include model/model.mk

SIGNOFF_CONFIG := signoff/gse.toml

.PHONY: ci ci-function signoff signoff-function

# CI
# The function checks on the RTL, then the flow through global placement with the early sign-off and the
# floorplan check.
ci: ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci-function

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

signoff:
	signoff run $(SIGNOFF_CONFIG)
