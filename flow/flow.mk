# Flow stages of one level
#
# make synth LEVEL=name       build/name/1_synth.v and reports/synth_cells.txt
# make floorplan LEVEL=name   build/name/2_floorplan.odb and settings.json
# make place LEVEL=name       build/name/3_1_global.odb, 3_place.odb, 3_place.def, timing reports
# make abstract LEVEL=name    build/name/abstract/name.lef, name_SS.lib, name_FF.lib, name_TT.lib,
#                             from the placed database, or with ABSTRACT_SOURCE=4_cts or 6_final from the
#                             clock tree's or the final one; from the final one also the early views
#                             name_SS_early.lib, name_FF_early.lib and name_TT_early.lib
# make flow-bad-inputs        each check of the flow stops on its damaged input
#
# Level files: flow/name/setup.tcl, floorplan.tcl, pdn.tcl and constraints/name/
# Trial runs: BUILD_DIR, DESIGN_JSON and THREADS can be overridden

LEVEL ?= lds_partition
BUILD_DIR ?= build/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
THREADS ?= 8
ABSTRACT_SOURCE ?= 3_place

FLOW_ENV := LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) DESIGN_JSON=$(DESIGN_JSON) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
FLOW_LEVEL := flow/$(LEVEL)
FLOW_SDC := $(sort $(wildcard constraints/$(LEVEL)/*.sdc))
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_MODES = $(shell echo 'source $(FLOW_LEVEL)/setup.tcl; puts $$modes' | tclsh)

# LEF and the slow and fast Liberty of each hardened level that this level places, those
# macros without a kit LEF. Every stage that reads them lists them, so that new views rerun
# each such stage even where the stage before it gives the same database: a new timing view
# leaves the floorplan unchanged, but not the timing-driven placement, the clock tree or the
# repairs. The clock tree also reads the insertion written beside the views.
HARD_MACROS = $(shell echo 'source $(FLOW_LEVEL)/setup.tcl; foreach m $$macro_cells { \
  if {![file exists $$env(FLOW_HOME)/platforms/asap7/lef/$$m.lef]} { puts $$m } }' | tclsh)
MACRO_VIEWS = $(foreach m,$(HARD_MACROS),build/$(m)/abstract/$(m).lef build/$(m)/abstract/$(m)_SS.lib \
  build/$(m)/abstract/$(m)_FF.lib)
MACRO_CLOCK = $(foreach m,$(HARD_MACROS),build/$(m)/abstract/$(m)_clock.txt)
MACRO_EARLY_VIEWS = $(foreach m,$(HARD_MACROS),build/$(m)/abstract/$(m)_SS_early.lib \
  build/$(m)/abstract/$(m)_FF_early.lib)
MACRO_INSERTION = $(foreach m,$(HARD_MACROS),build/$(m)/abstract/$(m)_SS_insertion.txt \
  build/$(m)/abstract/$(m)_FF_insertion.txt)

# stage inputs
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/lib/synth.tcl flow/lib/views.tcl $(FLOW_LEVEL)/setup.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/lib/views.tcl flow/lib/checks.tcl \
  flow/lib/settings.tcl flow/lib/scan_replace.tcl $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/floorplan.tcl \
  $(FLOW_LEVEL)/pdn.tcl $(wildcard $(FLOW_LEVEL)/bumps.tcl) $(FLOW_SDC) $(MACRO_VIEWS)
GLOBAL_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/lib/global_place.tcl flow/lib/views.tcl flow/lib/checks.tcl \
  $(FLOW_LEVEL)/setup.tcl $(FLOW_SDC) $(MACRO_VIEWS)
PLACE_INPUTS = $(BUILD_DIR)/3_1_global.odb flow/lib/place.tcl flow/lib/views.tcl flow/lib/checks.tcl \
  flow/lib/settings.tcl flow/lib/scan_stitch.tcl flow/lib/report_timing.tcl flow/lib/modes.tcl \
  $(wildcard $(FLOW_LEVEL)/scan_stitch.tcl) $(FLOW_LEVEL)/setup.tcl $(FLOW_SDC) $(MACRO_VIEWS)
ABSTRACT_INPUTS = $(ABSTRACT_FILES) flow/lib/abstract.tcl flow/lib/early_view.tcl flow/lib/views.tcl flow/lib/checks.tcl \
  $(FLOW_LEVEL)/setup.tcl $(wildcard $(FLOW_LEVEL)/views.tcl) $(FLOW_SDC) $(wildcard constraints/$(LEVEL)/views/*.sdc)

.PHONY: synth floorplan place abstract flow-force flow-bad-inputs

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
abstract: $(BUILD_DIR)/abstract/$(LEVEL).lef

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# a stage reruns for new content and never for a new date alone
define flow_stamp
	@mkdir -p $(BUILD_DIR)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

# Run one stage with its log and run time; a failed stage leaves no output
define flow_run
	@echo "== $(LEVEL): $(1)"
	@set -o pipefail; start=$$(date +%s); \
	  if ! $(FLOW_ENV) $(2) 2>&1 | tee $(BUILD_DIR)/logs/$(1).log; then rm -f $@; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/$(1).time
endef

flow-force:

$(BUILD_DIR)/1_synth.inputs: flow-force
	$(call flow_stamp,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	$(call flow_run,1_synth,yosys -c flow/lib/synth.tcl)

$(BUILD_DIR)/2_floorplan.inputs: $(BUILD_DIR)/1_synth.v flow-force
	$(call flow_stamp,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	$(call flow_run,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD_DIR)/3_1_global.inputs: $(BUILD_DIR)/2_floorplan.odb flow-force
	$(call flow_stamp,$(GLOBAL_INPUTS))

$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/3_1_global.inputs
	$(call flow_run,3_1_global,$(OPENROAD) flow/lib/global_place.tcl)

$(BUILD_DIR)/3_place.inputs: $(BUILD_DIR)/3_1_global.odb flow-force
	$(call flow_stamp,$(PLACE_INPUTS))

# Stitch, repair and legalise, then check every mode's constraints on the placed database, each
# mode in a session of its own
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	$(call flow_run,3_2_place,$(OPENROAD) flow/lib/place.tcl)
	@for mode in $(FLOW_MODES); do \
	  echo "== $(LEVEL): mode $$mode"; \
	  log=$(BUILD_DIR)/logs/3_place_$$mode.log; \
	  if ! MODE=$$mode $(FLOW_ENV) $(OPENROAD) flow/lib/modes.tcl > $$log 2>&1; then \
	    tail -20 $$log; rm -f $@; exit 1; \
	  fi; \
	  grep '^Check:\|^Timing:' $$log; \
	done

# The final stage's target is its GDS, written after the database and SPEF
ifeq ($(ABSTRACT_SOURCE),6_final)
ABSTRACT_FILES = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef
ABSTRACT_STAGE = $(BUILD_DIR)/6_final.gds
else ifeq ($(ABSTRACT_SOURCE),4_cts)
ABSTRACT_FILES = $(BUILD_DIR)/4_cts.odb
ABSTRACT_STAGE = $(BUILD_DIR)/4_cts.odb
else
ABSTRACT_FILES = $(BUILD_DIR)/3_place.odb
ABSTRACT_STAGE = $(BUILD_DIR)/3_place.odb
endif

$(BUILD_DIR)/abstract.inputs: $(ABSTRACT_STAGE) flow-force
	$(call flow_stamp,$(ABSTRACT_INPUTS))

# Write each corner's view in a session of its own, because with several
# corners loaded every view gets the slow corner's clock to output. From
# the final database, each corner's early view follows from its late view,
# also in a session of its own.
$(BUILD_DIR)/abstract/$(LEVEL).lef: $(BUILD_DIR)/abstract.inputs
	$(call flow_run,4_abstract_SS,CORNER=SS $(OPENROAD) flow/lib/abstract.tcl)
	$(call flow_run,4_abstract_FF,CORNER=FF $(OPENROAD) flow/lib/abstract.tcl)
	$(call flow_run,4_abstract_TT,CORNER=TT $(OPENROAD) flow/lib/abstract.tcl)
ifeq ($(ABSTRACT_SOURCE),6_final)
	$(call flow_run,4_abstract_SS_early,CORNER=SS VIEW_SIDE=early $(OPENROAD) flow/lib/abstract.tcl)
	$(call flow_run,4_abstract_FF_early,CORNER=FF VIEW_SIDE=early $(OPENROAD) flow/lib/abstract.tcl)
	$(call flow_run,4_abstract_TT_early,CORNER=TT VIEW_SIDE=early $(OPENROAD) flow/lib/abstract.tcl)
else
	rm -f $(foreach corner,SS FF TT,$(BUILD_DIR)/abstract/$(LEVEL)_$(corner)_early.lib)
endif

# Damaged inputs from tests/cases, each on the placed database. Every case
# must stop its check with a non-zero exit and the check's own message.
BAD_INPUTS_ODB ?= $(BUILD_DIR)/3_place.odb
FLOW_BAD_CASES := \
  unconstrained_endpoint:check_setup.found.problems \
  unmatched_name:match.nothing \
  macro_overlap:overlaps \
  macro_off_grid:off.the.placement.grid \
  macro_outside:outside.the.core \
  macro_orientation:placed.MX,.not.one.of \
  supply_pin:is.unconnected \
  supply_grid:Check.connectivity.failed \
  unrouted_net:signal.nets.without.wires \
  route_markers:route.markers.left

flow-bad-inputs:
	@test -f $(BAD_INPUTS_ODB) || { echo "FAIL  no placed database $(BAD_INPUTS_ODB): run make place first"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	@failed=0; \
	for entry in $(FLOW_BAD_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  log=$(BUILD_DIR)/logs/bad_$$name.log; \
	  if CASE=$$name PLACED_ODB=$(BAD_INPUTS_ODB) $(FLOW_ENV) $(OPENROAD) tests/cases/flow_checks_bad.tcl > $$log 2>&1; then \
	    echo "FAIL  $$name: the check passed its damaged input"; failed=1; \
	  elif ! grep -q "$$message" $$log; then \
	    echo "FAIL  $$name: stopped without the expected message ($$message), see $$log"; failed=1; \
	  else \
	    echo "PASS  $$name: stopped with \"$$(grep -m1 "$$message" $$log)\""; \
	  fi; \
	done; \
	exit $$failed
