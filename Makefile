# Kowloon-LDS

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := lds_partition lds_top
SIGNOFF_OUT := build/signoff-runs

# flow stages per level
-include flow/flow.mk
-include flow/backend.mk

.PHONY: help ci test bench mutants early model floorplan-check ci-partition ci-top

help:
	@echo "make ci              checks that run on every landing (the test command)"
	@echo "make bench           signoff lock, design and bench at both levels"
	@echo "make mutants         signoff mutants at both levels"
	@echo "make early           signoff --early on the placed partition and the top's netlist"
	@echo "make floorplan-check floorplan and scan targets on the placed partition, and the bad case"
	@echo "make model           Murphi protocol models (outside CI)"
	@echo "make place LEVEL=x   flow through placement of one level"
	@echo "make cts|route|final LEVEL=x  clock tree, routing and GDS of one level (first full pass, in progress)"

# bench and lock at both levels
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	@echo "== signoff lock,design,bench: $*"
	signoff run signoff/$*.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/$*.bench

# mutants at both levels
mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	@echo "== signoff mutants: $*"
	signoff run signoff/$*.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/$*.mutants

# constraints of the placed partition and of the top's netlist
early:
	@echo "== signoff early: lds_partition"
	signoff run signoff/lds_partition.toml --early build/lds_partition/3_place.odb --out $(SIGNOFF_OUT)/lds_partition.early
	@echo "== signoff early: lds_top"
	signoff run signoff/lds_top.toml --early build/lds_top/1_synth.v --out $(SIGNOFF_OUT)/lds_top.early

# floorplan targets on the placed partition, then on a damaged copy, which must fail
floorplan-check:
	@echo "== floorplan check: lds_partition"
	LEVEL=lds_partition FLOORPLAN_ODB=build/lds_partition/2_floorplan.odb \
	  PLACED_ODB=build/lds_partition/3_place.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl
	@echo "== floorplan check: damaged copy, expected to fail"
	mkdir -p build/tests
	LEVEL=lds_partition PLACED_ODB=build/lds_partition/3_place.odb BAD_ODB=build/tests/floorplan_bad.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_bad.tcl
	if LEVEL=lds_partition FLOORPLAN_ODB=build/lds_partition/2_floorplan.odb \
	  PLACED_ODB=build/tests/floorplan_bad.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a damaged floorplan"; exit 1; \
	else \
	  echo "floorplan check failed the damaged floorplan, as expected"; \
	fi

# CI: the function checks of each level beside the partition's flow to its placed views and the top's synthesis
ci-function-%:
	$(MAKE) bench-$*
	$(MAKE) mutants-$*

ci-partition:
	$(MAKE) build/lds_partition/abstract/lds_partition.lef LEVEL=lds_partition THREADS=6
	$(MAKE) flow-bad-inputs LEVEL=lds_partition THREADS=1

ci-top:
	$(MAKE) build/lds_top/1_synth.v LEVEL=lds_top THREADS=2

ci:
	$(MAKE) -j 4 --output-sync=line $(addprefix ci-function-,$(LEVELS)) ci-partition ci-top
	$(MAKE) floorplan-check
	$(MAKE) early

model:
	$(MAKE) -C model/murphi model

test: ci
