# Kowloon-LDS

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := lds_partition lds_top
SIGNOFF_OUT := build/signoff-runs

# flow stages per level
-include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/checks.mk

.PHONY: help ci test bench mutants coverage four-state hazard-bad barrier-reset-bad clock-gates clock-gates-bad test-mode-idle test-mode-idle-bad early model floorplan-check ci-partition ci-top ci-bench-checks ci-partition-netlist \
  signoff signoff-build signoff-runs

help:
	@echo "make ci              checks that run on every landing (the test command)"
	@echo "make bench           signoff lock, design and bench at both levels"
	@echo "make mutants         signoff mutants at both levels"
	@echo "make coverage        signoff coverage of the bench at both levels"
	@echo "make four-state      Icarus four-state simulation of both levels, and its two damaged copies"
	@echo "make clock-gates     every bench run with a rule bound to each clock gate; clock-gates-bad, hazard-bad: damaged RTL"
	@echo "make test-mode-idle  every bench run with a check that no bank reads or drains around a change of its test_mode; test-mode-idle-bad: damaged RTL"
	@echo "make barrier-reset-bad  the core reset run on a barrier whose reset splits a release, expected to fail"
	@echo "make early           signoff --early on the placed partition and the top's netlist"
	@echo "make floorplan-check floorplan and scan targets on the placed partition, and the bad case"
	@echo "make model           Murphi protocol models (outside CI)"
	@echo "make place LEVEL=x   flow through placement of one level"
	@echo "make cts|grt|route|eco|final LEVEL=x  clock tree, routing, ECO and GDS of one level"
	@echo "make signoff         both levels from the sources to GDS, then the full sign-off and the own checks"
	@echo "make own-checks      scan shift, netlist BIST, design figures, flat timing and flat IR on the final levels"
	@echo "make handoff         GDS, LEF, Liberty, netlist, SPEF, SDC, database and bumps of both final levels"
	@echo "make handoff-check   the top's Liberty against its own timing at the ports; handoff-check-bad, its damaged copy"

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

# line and branch coverage of the bench at both levels
coverage: $(addprefix coverage-,$(LEVELS))

coverage-%:
	@echo "== signoff coverage: $*"
	signoff run signoff/$*.toml --only coverage -j 4 --out $(SIGNOFF_OUT)/$*.coverage

# four-state simulation of both levels, then a copy of each with a register's reset removed, which must fail
four-state:
	@echo "== four-state: lds_partition"
	scripts/four_state.sh lds_partition --out build/four_state/lds_partition
	@echo "== four-state: lds_top"
	scripts/four_state.sh lds_top --out build/four_state/lds_top
	@echo "== four-state: bank without its priority reset, expected to fail on grant"
	scripts/four_state.sh lds_partition --out build/four_state/bank_no_reset \
	  --replace rtl/lds_bank.sv=tests/cases/four_state_bank_no_reset.sv --expect-fail grant
	@echo "== four-state: barrier without its slot reset, expected to fail on near_bar_release"
	scripts/four_state.sh lds_top --out build/four_state/barrier_no_reset \
	  --replace rtl/lds_barrier.sv=tests/cases/four_state_barrier_no_reset.sv --expect-fail near_bar_release

# every bench run with the clock gate rules bound into the RTL
clock-gates:
	@echo "== clock gates: every bench run with the gate rules"
	scripts/bench_run.sh --out build/clock_gates/rtl --extra tb/lds_clock_gate_checks.sv --gate-rules 5 --design-runs

# a gate held open in each of three places, each expected to fail on its own rule
clock-gates-bad:
	@echo "== clock gates: lane return gate always open, expected to fail"
	scripts/bench_run.sh --out build/clock_gates/lane_return --extra tb/lds_clock_gate_checks.sv \
	  --replace rtl/lds_lane_return.sv=tests/cases/gate_lane_return_open.sv --expect-fail "(lane return) opened" +test=ordering
	@echo "== clock gates: bank operand and entry gates always open, expected to fail"
	scripts/bench_run.sh --out build/clock_gates/bank_offered --extra tb/lds_clock_gate_checks.sv \
	  --replace rtl/lds_bank.sv=tests/cases/gate_bank_offered_open.sv --expect-fail "(bank operand) opened" +test=ordering
	@echo "== clock gates: partition lane gate held open by its test enable, expected to fail"
	scripts/bench_run.sh --out build/clock_gates/lane_test_enable --extra tb/lds_clock_gate_checks.sv \
	  --replace rtl/lds_partition.sv=tests/cases/gate_lane_test_enable.sv --expect-fail "(partition lane) opened" +test=ordering

# every bench run with the partition test_mode check bound into each bank: no SRAM read or drain
# within three cycles of a change of the bank's test_mode, the premise of the top's bound on it
test-mode-idle:
	@echo "== partition test_mode: every bench run with the bank check"
	scripts/bench_run.sh --out build/test_mode/rtl --extra tb/lds_test_mode_checks.sv --test-mode-changes --design-runs

# a test access controller that passes test_mode to the partitions before the drain, which must fail
test-mode-idle-bad:
	@echo "== partition test_mode: passed before the drain, expected to fail"
	scripts/bench_run.sh --out build/test_mode/early --extra tb/lds_test_mode_checks.sv \
	  --replace rtl/lds_test_ctrl.sv=tests/cases/test_ctrl_mode_early.sv --expect-fail "TEST MODE FAIL" +test=bist

# the bench on a lane decode that takes each store lane's own enables for the hazard, which must fail
hazard-bad:
	@echo "== bench: hazard decided by each lane's own enables, expected to fail"
	scripts/bench_run.sh --out build/bench_bad/hazard \
	  --replace rtl/lds_lane_decode.sv=tests/cases/hazard_lane_enables.sv \
	  --expect-fail "hazard, byte stores merging to a full word" +test=ordering

# the core reset run on a barrier that clears its near release register in reset, so that a round
# completed at the readies' fall reaches the far unit alone, which must fail
barrier-reset-bad:
	@echo "== bench: near release cleared by the core reset, expected to fail"
	scripts/bench_run.sh --out build/bench_bad/barrier_reset \
	  --replace rtl/lds_barrier.sv=tests/cases/barrier_release_reset.sv \
	  --expect-fail "release seen by the near unit" +test=core_reset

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
	$(MAKE) coverage-$*
	$(MAKE) mutants-$*

ci-partition:
	$(MAKE) build/lds_partition/abstract/lds_partition.lef LEVEL=lds_partition THREADS=6
	$(MAKE) flow-bad-inputs LEVEL=lds_partition THREADS=1
	$(MAKE) ci-partition-netlist PARTITION_NETLIST=build/lds_partition/3_place.v

# scan shift and netlist BIST on the placed partition, and their damaged inputs
ci-partition-netlist:
	$(MAKE) scan-shift LEVEL=lds_partition NETLIST=$(PARTITION_NETLIST)
	$(MAKE) scan-shift-bad
	$(MAKE) bist-netlist LEVEL=lds_partition NETLIST=$(PARTITION_NETLIST)
	$(MAKE) bist-netlist-bad

ci-top:
	$(MAKE) build/lds_top/1_synth.v LEVEL=lds_top THREADS=2

# CI: the bench with the clock gate rules and the partition test_mode check, and the bench's
# damaged inputs
ci-bench-checks:
	$(MAKE) clock-gates
	$(MAKE) clock-gates-bad
	$(MAKE) hazard-bad
	$(MAKE) barrier-reset-bad
	$(MAKE) test-mode-idle
	$(MAKE) test-mode-idle-bad

ci:
	$(MAKE) -j 4 --output-sync=line $(addprefix ci-function-,$(LEVELS)) ci-partition ci-top ci-bench-checks
	$(MAKE) floorplan-check
	$(MAKE) early
	$(MAKE) four-state

model:
	$(MAKE) -C model/murphi model

test: ci

# Both levels from the sources to GDS: the partition, its views from the
# final database, then the top on those views
signoff-build:
	$(MAKE) final LEVEL=lds_partition THREADS=$(THREADS)
	$(MAKE) abstract LEVEL=lds_partition ABSTRACT_SOURCE=6_final THREADS=$(THREADS)
	$(MAKE) final LEVEL=lds_top THREADS=$(THREADS)

# The full sign-off of each level, the partition first since the top's
# levels check reads its run in build/signoff; every run goes on after a failed one
signoff-runs:
	status=0; \
	for level in $(LEVELS); do \
	  echo "== signoff run: $$level"; \
	  signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	exit $$status

signoff: signoff-build
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-bad || status=1; \
	exit $$status
