# Uplink combiner: synthesis, layout and sign-off of the partition and the top
# Each flow and tool adds its own targets through an include.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/common/design.mk flow/common/platform.mk
include $(wildcard tools/*.mk)
include $(filter-out flow/common/% flow/handoff/%,$(wildcard flow/*/*.mk))
# hand-off reads the names that both levels' includes define
include flow/handoff/handoff.mk
include signoff/signoff.mk

.PHONY: help
help:
	@echo "targets:"
	@grep -h '^## ' $(MAKEFILE_LIST) | sed 's/^## /  /'
