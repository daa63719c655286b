# Kowloon-LDS

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := lds_partition lds_top
SIGNOFF_OUT := build/signoff-runs

# flow stages per level
-include flow/flow.mk

.PHONY: help ci test bench mutants early model floorplan-check

help:
	@echo "make ci              checks that run on every landing (the test command)"
	@echo "make bench           signoff lock, design and bench at both levels"
	@echo "make mutants         signoff mutants at both levels"
	@echo "make early           signoff --early on each level's placed database"
	@echo "make model           Murphi protocol models (outside CI)"
	@echo "make place LEVEL=x   flow through placement of one level"

# bench and lock at both levels
bench:
	@for level in $(LEVELS); do \
	  echo "== signoff lock,design,bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench; \
	done

model:
	$(MAKE) -C model/murphi model

test: ci
