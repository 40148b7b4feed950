# Koala-KVA build

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: help
help:
	@echo "targets: model ref lint bench flow signoff ci (see README)"

# Stage makefiles, one per area
-include $(sort $(wildcard mk/*.mk))
