# Own checks of the built levels
#
# make scan-shift LEVEL=x       shift through every chain of a netlist (default: the final one)
# make bist-netlist LEVEL=x     memory BIST on a netlist against planted SRAM faults
# make design-figures           SLVT share, partition start utilization, port register clock
# make flat-timing              both routed levels timed flat, every mode at SS and FF
# make flat-ir                  flat IR drop of the eight partition placements from the bumps
# make own-checks               all of them on the final databases, then their damaged inputs

.PHONY: scan-shift scan-shift-bad bist-netlist bist-netlist-bad design-figures flat-timing flat-ir \
  flat-ir-bad metrics-bad-inputs flat-timing-bad-inputs own-checks own-checks-bad

NETLIST ?= build/$(LEVEL)/6_final.v
PARTITION_NETLIST ?= build/lds_partition/6_final.v
CHECKS_OUT := build/tests

# scan shift through every chain
scan-shift:
	@echo "== scan shift: $(LEVEL), $(NETLIST)"
	python3 scripts/scan_shift/run.py --level $(LEVEL) --netlist $(NETLIST) \
	  --partition-netlist $(PARTITION_NETLIST) --out build/scan_shift/$(LEVEL)

# a cut link and a pair of swapped flops in the partition's chains, and an SRAM enabled in shift,
# each expected to fail
scan-shift-bad:
	@echo "== scan shift: damaged partition chains, expected to fail"
	mkdir -p build/scan_shift/bad
	for damage in cut swap; do \
	  python3 tests/cases/scan_chain_bad.py $$damage $(PARTITION_NETLIST) build/scan_shift/bad/$$damage.v; \
	  if python3 scripts/scan_shift/run.py --level lds_partition --netlist build/scan_shift/bad/$$damage.v \
	      --out build/scan_shift/bad/$$damage; then \
	    echo "scan shift passed the $$damage chain"; exit 1; \
	  elif [ $$? -ne 1 ]; then \
	    echo "scan shift could not run on the $$damage chain"; exit 1; \
	  fi; \
	  echo "scan shift failed the $$damage chain, as expected"; \
	done
	@echo "== scan shift: one SRAM enabled in every cycle, expected to fail"
	python3 tests/cases/scan_sram_enable_forced.py $(PARTITION_NETLIST) build/scan_shift/bad/sram.v
	if python3 scripts/scan_shift/run.py --level lds_partition --netlist build/scan_shift/bad/sram.v \
	    --out build/scan_shift/bad/sram > build/scan_shift/bad/sram.log; then \
	  echo "scan shift passed an SRAM enabled in shift"; exit 1; \
	elif [ $$? -ne 1 ]; then \
	  tail -5 build/scan_shift/bad/sram.log; echo "scan shift could not run on the enabled SRAM"; exit 1; \
	fi
	grep "SRAM accesses .* while test_scan_enable was high" build/scan_shift/bad/sram.log
	@echo "scan shift failed the enabled SRAM, as expected"

# memory BIST against planted SRAM faults
bist-netlist:
	@echo "== memory BIST against planted SRAM faults: $(LEVEL), $(NETLIST)"
	python3 scripts/bist_netlist/run.py --level $(LEVEL) --netlist $(NETLIST) \
	  --partition-netlist $(PARTITION_NETLIST) --out build/bist_netlist/$(LEVEL)

# a partition netlist whose BIST cannot see one SRAM bit, expected to fail
bist-netlist-bad:
	@echo "== memory BIST: a partition blind to one SRAM bit, expected to fail"
	mkdir -p build/bist_netlist/blind
	python3 tests/cases/bist_blind.py $(PARTITION_NETLIST) build/bist_netlist/blind/netlist.v
	if python3 scripts/bist_netlist/run.py --level lds_partition --netlist build/bist_netlist/blind/netlist.v \
	    --out build/bist_netlist/blind; then \
	  echo "BIST check passed a netlist that misses a fault"; exit 1; \
	elif [ $$? -ne 1 ]; then \
	  echo "BIST check could not run on the blind netlist"; exit 1; \
	fi
	@echo "BIST check failed the blind netlist, as expected"
# databases
PLACED_PARTITION := build/lds_partition
PLACED_TOP := build/lds_top
FINAL_PARTITION := build/lds_partition
FINAL_TOP := build/lds_top

# both routed levels timed flat, every mode at SS and FF
flat-timing:
	@echo "== flat timing through both levels"
	FLAT_OUT=build/flat_timing \
	  TOP_NETLIST=$(FINAL_TOP)/6_final.v TOP_SPEF=$(FINAL_TOP)/6_final.spef \
	  PARTITION_NETLIST=$(FINAL_PARTITION)/6_final.v PARTITION_SPEF=$(FINAL_PARTITION)/6_final.spef \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

# SLVT share and start utilization, judged; each level's port register clock, figures only
design-figures:
	@echo "== SLVT share"
	PARTITION_ODB=$(FINAL_PARTITION)/6_final.odb TOP_ODB=$(FINAL_TOP)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/cell_share.tcl
	@echo "== partition start utilization"
	FLOORPLAN_ODB=$(PLACED_PARTITION)/2_floorplan.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/start_utilization.tcl
	@echo "== clock at the port registers of each level"
	LEVEL=lds_partition BUILD_DIR=$(FINAL_PARTITION) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_ports.tcl
	LEVEL=lds_top BUILD_DIR=$(FINAL_TOP) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_ports.tcl

# damaged inputs on the placed levels, each expected to fail for its own reason
metrics-bad-inputs:
	mkdir -p $(CHECKS_OUT)/metrics
	@echo "== SLVT share: partition at 29% SLVT, expected to fail"
	PLACED_ODB=$(PLACED_PARTITION)/3_place.odb BAD_ODB=$(CHECKS_OUT)/metrics/cell_share_bad.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/cell_share_bad.tcl
	if PARTITION_ODB=$(CHECKS_OUT)/metrics/cell_share_bad.odb TOP_ODB=$(PLACED_TOP)/3_place.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/cell_share.tcl > $(CHECKS_OUT)/metrics/cell_share_bad.log; then \
	  echo "cell share passed a damaged input"; exit 1; fi
	grep "FAIL  lds_partition: SLVT" $(CHECKS_OUT)/metrics/cell_share_bad.log
	@echo "== start utilization: a quarter of the cells removed, expected to fail"
	FLOORPLAN_ODB=$(PLACED_PARTITION)/2_floorplan.odb BAD_ODB=$(CHECKS_OUT)/metrics/start_utilization_bad.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/start_utilization_bad.tcl
	if FLOORPLAN_ODB=$(CHECKS_OUT)/metrics/start_utilization_bad.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/start_utilization.tcl > $(CHECKS_OUT)/metrics/start_utilization_bad.log; then \
	  echo "start utilization passed a damaged input"; exit 1; fi
	grep "FAIL  start utilization" $(CHECKS_OUT)/metrics/start_utilization_bad.log
	@echo "== port register clock: placed partition without a clock tree, expected to fail"
	if LEVEL=lds_partition BUILD_DIR=$(PLACED_PARTITION) CLOCK_ODB=$(PLACED_PARTITION)/3_place.odb \
	  CLOCK_OUT=$(CHECKS_OUT)/metrics openroad -no_init -no_splash -threads 1 -exit scripts/clock_ports.tcl \
	  > $(CHECKS_OUT)/metrics/clock_ports_bad.log; then \
	  echo "clock ports passed a database without a clock tree"; exit 1; fi
	grep "CLOCK PORTS FAIL: no clock tree" $(CHECKS_OUT)/metrics/clock_ports_bad.log
	@echo "== flat timing: a cell without a view, expected to fail"
	TOP_NETLIST=$(PLACED_TOP)/3_place.v BAD_DIR=$(CHECKS_OUT)/metrics/flat \
	  tclsh tests/cases/flat_timing_bad.tcl
	if FLAT_OUT=$(CHECKS_OUT)/metrics/flat_unlinked FLAT_MODES=func FLAT_CORNERS=SS FLAT_DEVELOPMENT=1 \
	  TOP_NETLIST=$(CHECKS_OUT)/metrics/flat/unlinked.v PARTITION_NETLIST=$(PLACED_PARTITION)/3_place.v \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl; then \
	  echo "flat timing passed a cell without a view"; exit 1; fi
	grep "FAIL: no view for connected cells" $(CHECKS_OUT)/metrics/flat_unlinked/func_SS.log
	@echo "== flat timing: placed netlists without a clock tree, expected to fail"
	if FLAT_OUT=$(CHECKS_OUT)/metrics/flat_no_tree FLAT_MODES=func FLAT_CORNERS=SS \
	  TOP_NETLIST=$(PLACED_TOP)/3_place.v PARTITION_NETLIST=$(PLACED_PARTITION)/3_place.v \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl; then \
	  echo "flat timing passed netlists without a clock tree"; exit 1; fi
	grep "FAIL: no clock tree" $(CHECKS_OUT)/metrics/flat_no_tree/func_SS.log
	@echo "== flat timing: shift with every gated register unclocked, expected to fail"
	if FLAT_OUT=$(CHECKS_OUT)/metrics/flat_gates_closed FLAT_MODES=shift FLAT_CORNERS=SS FLAT_DEVELOPMENT=1 \
	  FLAT_MODE_SDC=tests/cases/shift_gates_closed.sdc \
	  TOP_NETLIST=$(PLACED_TOP)/3_place.v PARTITION_NETLIST=$(PLACED_PARTITION)/3_place.v \
	  TOP_SPEF=$(CHECKS_OUT)/metrics/none.spef PARTITION_SPEF=$(CHECKS_OUT)/metrics/none.spef \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl; then \
	  echo "flat timing passed unclocked registers"; exit 1; fi
	grep "FAIL: shift at SS has unclocked registers or unconstrained endpoints" $(CHECKS_OUT)/metrics/flat_gates_closed/shift_SS.log
	@echo "== flat timing: a missing netlist, expected to fail"
	if FLAT_OUT=$(CHECKS_OUT)/metrics/flat_missing FLAT_MODES=func FLAT_CORNERS=SS \
	  TOP_NETLIST=$(PLACED_TOP)/3_place.v PARTITION_NETLIST=$(CHECKS_OUT)/metrics/missing.v \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl; then \
	  echo "flat timing passed a missing netlist"; exit 1; fi
	grep "FAIL: missing file" $(CHECKS_OUT)/metrics/flat_missing/func_SS.log
	@echo "metrics: every damaged input failed as expected"

# damaged parasitics of the routed levels, each expected to fail for its own reason
flat-timing-bad-inputs:
	mkdir -p $(CHECKS_OUT)/metrics
	TOP_NETLIST=$(FINAL_TOP)/6_final.v PARTITION_SPEF=$(FINAL_PARTITION)/6_final.spef BAD_DIR=$(CHECKS_OUT)/metrics/flat \
	  tclsh tests/cases/flat_timing_bad.tcl
	TOP_NETLIST=$(FINAL_TOP)/6_final.v TOP_SPEF=$(FINAL_TOP)/6_final.spef BAD_DIR=$(CHECKS_OUT)/metrics/flat \
	  tclsh tests/cases/port_clock_late.tcl
	@echo "== flat timing: a loaded net without parasitics, expected to fail"
	if FLAT_OUT=$(CHECKS_OUT)/metrics/flat_unannotated FLAT_MODES=func FLAT_CORNERS=SS \
	  TOP_NETLIST=$(FINAL_TOP)/6_final.v TOP_SPEF=$(FINAL_TOP)/6_final.spef \
	  PARTITION_NETLIST=$(FINAL_PARTITION)/6_final.v PARTITION_SPEF=$(CHECKS_OUT)/metrics/flat/unannotated.spef \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl; then \
	  echo "flat timing passed a net without parasitics"; exit 1; fi
	grep "FAIL: loaded drivers without parasitics: 8," $(CHECKS_OUT)/metrics/flat_unannotated/func_SS.log
	@echo "== flat timing: a port register clocked late, expected to fail"
	if FLAT_OUT=$(CHECKS_OUT)/metrics/flat_late_clock FLAT_MODES=func FLAT_CORNERS=SS \
	  TOP_NETLIST=$(FINAL_TOP)/6_final.v TOP_SPEF=$(CHECKS_OUT)/metrics/flat/late_clock.spef \
	  PARTITION_NETLIST=$(FINAL_PARTITION)/6_final.v PARTITION_SPEF=$(FINAL_PARTITION)/6_final.spef \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl; then \
	  echo "flat timing passed a late port register clock"; exit 1; fi
	grep "FAIL: func at SS: .*port registers .* off the mean clock arrival" $(CHECKS_OUT)/metrics/flat_late_clock/func_SS.log
	@echo "== flat timing: a partition view kinder than the partition, expected to fail"
	VIEW=$(FINAL_PARTITION)/abstract/lds_partition_SS.lib BAD_DIR=$(CHECKS_OUT)/metrics/flat \
	  tclsh tests/cases/kind_view.tcl
	if FLAT_OUT=$(CHECKS_OUT)/metrics/flat_kind_view FLAT_MODES=func FLAT_CORNERS=SS \
	  TOP_NETLIST=$(FINAL_TOP)/6_final.v TOP_SPEF=$(FINAL_TOP)/6_final.spef \
	  PARTITION_NETLIST=$(FINAL_PARTITION)/6_final.v PARTITION_SPEF=$(FINAL_PARTITION)/6_final.spef \
	  PARTITION_VIEW=$(CHECKS_OUT)/metrics/flat/kind_view.lib \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(CHECKS_OUT)/metrics/flat_kind_view.log 2>&1; then \
	  echo "flat timing passed a kind partition view"; exit 1; fi
	grep "the top's view is .* ps kinder than flat timing on the 20 worst partition pins (setup)" \
	  $(CHECKS_OUT)/metrics/flat_kind_view.log
	@echo "flat timing: every damaged input failed as expected"

# flat IR drop of all eight partition placements from the bumps, on both levels' final
# netlists and parasitics (about 30 minutes at 3 threads, 8 GB); a step whose inputs hash as before is kept
FLAT_IR_STAGE ?= 6_final
FLAT_IR_THREADS ?= 4
FLAT_IR_TOP_STAGE := build/lds_top/$(FLAT_IR_STAGE)
FLAT_IR_PARTITION_STAGE := build/lds_partition/$(FLAT_IR_STAGE)
FLAT_IR_TOP_SPEF ?= $(FLAT_IR_TOP_STAGE).spef
FLAT_IR_PARTITION_SPEF ?= $(FLAT_IR_PARTITION_STAGE).spef
flat-ir:
	@echo "== flat IR drop: $(FLAT_IR_STAGE) databases"
	THREADS=$(FLAT_IR_THREADS) OMP_NUM_THREADS=$(FLAT_IR_THREADS) OPENBLAS_NUM_THREADS=$(FLAT_IR_THREADS) \
	  FLAT_IR_TOP_SPEF=$(FLAT_IR_TOP_SPEF) FLAT_IR_PARTITION_SPEF=$(FLAT_IR_PARTITION_SPEF) \
	  scripts/flat_ir/run.sh $(FLAT_IR_TOP_STAGE).odb $(FLAT_IR_PARTITION_STAGE).odb build/flat_ir

# the flat IR check on damaged inputs, each expected to fail (after make flat-ir): a trace
# without every tenth net of the top, a trace without one partition's scope, one bump a rail
FLAT_IR_BAD := $(CHECKS_OUT)/flat_ir_bad
flat-ir-bad:
	@echo "== flat IR: a trace without every tenth net of the top, expected to fail"
	mkdir -p $(FLAT_IR_BAD)
	python3 tests/cases/flat_ir_trace_damaged.py tenth lds_tb/dut build/flat_ir/sim/workload.saif \
	  $(FLAT_IR_BAD)/tenth.saif
	if POWER_LEVEL=lds_top POWER_ODB=$(FLAT_IR_TOP_STAGE).odb POWER_SAIF=$(FLAT_IR_BAD)/tenth.saif \
	  POWER_OUT=$(FLAT_IR_BAD) POWER_SCOPES=lds_tb/dut POWER_NAME=top \
	  POWER_MACRO_LIBS=build/lds_partition/abstract/lds_partition_TT.lib \
	  openroad -no_init -no_splash -threads 2 -exit scripts/flat_ir/power.tcl > $(FLAT_IR_BAD)/tenth.log 2>&1; then \
	  echo "flat IR power passed a trace without every tenth net of the top"; exit 1; \
	fi
	grep "^POWER FAIL: lds_tb/dut: .* of the driven nets" $(FLAT_IR_BAD)/tenth.log
	@echo "== flat IR: a trace without u_partition_3, expected to fail"
	python3 tests/cases/flat_ir_trace_damaged.py scope lds_tb/dut/u_partition_3 build/flat_ir/sim/workload.saif \
	  $(FLAT_IR_BAD)/scope.saif
	if POWER_LEVEL=lds_partition POWER_ODB=$(FLAT_IR_PARTITION_STAGE).odb POWER_SAIF=$(FLAT_IR_BAD)/scope.saif \
	  POWER_OUT=$(FLAT_IR_BAD) POWER_SCOPES=lds_tb/dut/u_partition_3 \
	  openroad -no_init -no_splash -threads 2 -exit scripts/flat_ir/power.tcl > $(FLAT_IR_BAD)/scope.log 2>&1; then \
	  echo "flat IR power passed a trace without u_partition_3"; exit 1; \
	fi
	grep "^POWER FAIL: lds_tb/dut/u_partition_3: .* of the driven nets" $(FLAT_IR_BAD)/scope.log
	@echo "== flat IR drop: one bump a rail, expected to fail"
	FLAT_IR_BUMPS=build/lds_top/bumps.csv BAD_BUMPS=$(FLAT_IR_BAD)/bumps.csv \
	  tclsh tests/cases/flat_ir_bumps_removed.tcl
	if FLAT_IR_TOP=$(FLAT_IR_TOP_STAGE).odb FLAT_IR_PARTITION=$(FLAT_IR_PARTITION_STAGE).odb \
	  FLAT_IR_BUMPS=$(FLAT_IR_BAD)/bumps.csv FLAT_IR_POWER=build/flat_ir/power FLAT_IR_SHARE=build/flat_ir/share \
	  FLAT_IR_OUT=$(FLAT_IR_BAD) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/flat_ir/flat_ir.tcl > $(FLAT_IR_BAD)/bumps.log 2>&1; then \
	  echo "flat IR check passed one bump a rail"; exit 1; \
	elif grep -q "^FLAT IR FAIL" $(FLAT_IR_BAD)/bumps.log; then \
	  echo "flat IR check failed one bump a rail, as expected"; \
	else \
	  tail -5 $(FLAT_IR_BAD)/bumps.log; echo "flat IR check stopped before judging the drop"; exit 1; \
	fi

# every own check of the final databases; each runs after a failed one
own-checks:
	status=0; \
	for target in four-state "scan-shift LEVEL=lds_partition" "scan-shift LEVEL=lds_top" \
	    "bist-netlist LEVEL=lds_partition" "bist-netlist LEVEL=lds_top" design-figures flat-timing flat-ir; do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status

# each own check on its damaged inputs
own-checks-bad:
	status=0; \
	for target in scan-shift-bad bist-netlist-bad metrics-bad-inputs flat-timing-bad-inputs flat-ir-bad; do \
	  $(MAKE) $$target || { echo "damaged-input check failed: $$target"; status=1; }; \
	done; \
	exit $$status
