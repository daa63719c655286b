# Hand-off views of both levels
#
# make handoff          every view of both levels from its final database, in build/handoff/LEVEL/,
#                       and build/handoff/manifest.tsv with each file's corner or mode and hash; each
#                       corner has a late Liberty and an early one, to be read as the minimum library
# make handoff-bumps    the top's bump placement and feed points from its final database
# make handoff-check    the top's late and early Liberty against its own timing at the ports, every corner
# make handoff-check-bad  the same check on a damaged late and a damaged early Liberty, which must fail
#
# HANDOFF_DIR, HANDOFF_BUILD_lds_partition, HANDOFF_BUILD_lds_top and THREADS can be overridden.
# The top's views are timed with the partition's views in build/lds_partition/abstract, which
# the top was built on; the hand-off fails where the partition's delivered views differ.

HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD_lds_partition ?= build/lds_partition
HANDOFF_BUILD_lds_top ?= build/lds_top
HANDOFF_LEVELS := lds_partition lds_top
HANDOFF_CORNERS := SS TT FF
PARTITION_VIEWS := build/lds_partition/abstract

# stage inputs
HANDOFF_SCRIPTS = flow/lib/handoff.sh flow/lib/abstract.tcl flow/lib/early_view.tcl flow/lib/views.tcl flow/lib/checks.tcl \
  flow/lib/corners.tcl flow/lib/handoff_sdc.tcl flow/lib/handoff_sdc_check.tcl
HANDOFF_LEVEL_FILES = $(addprefix $(HANDOFF_BUILD_$(1))/6_final.,odb v spef gds) flow/$(1)/setup.tcl \
  $(wildcard flow/$(1)/views.tcl) $(sort $(wildcard constraints/$(1)/*.sdc constraints/$(1)/views/*.sdc))
HANDOFF_INPUTS_lds_partition = $(call HANDOFF_LEVEL_FILES,lds_partition) $(HANDOFF_SCRIPTS)
HANDOFF_INPUTS_lds_top = $(call HANDOFF_LEVEL_FILES,lds_top) $(HANDOFF_SCRIPTS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/lds_partition_$(corner).lib \
  $(PARTITION_VIEWS)/lds_partition_$(corner)_early.lib) $(PARTITION_VIEWS)/lds_partition.lef
HANDOFF_BUMP_INPUTS = $(HANDOFF_BUILD_lds_top)/6_final.odb flow/lds_top/bumps.tcl flow/lib/handoff_bumps.tcl \
  flow/lib/views.tcl flow/lds_top/setup.tcl

.PHONY: handoff handoff-bumps handoff-check handoff-check-bad

handoff: $(HANDOFF_DIR)/manifest.tsv
handoff-bumps: $(HANDOFF_DIR)/lds_top/lds_top_bumps.csv

# Rewrite a stamp only when the hash of its inputs changes
define handoff_stamp
	@mkdir -p $(HANDOFF_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).inputs): $(HANDOFF_DIR)/%.inputs: flow-force
	$(call handoff_stamp,$(HANDOFF_INPUTS_$*))

$(HANDOFF_DIR)/bumps.inputs: flow-force
	$(call handoff_stamp,$(HANDOFF_BUMP_INPUTS))

# Views, flat SDCs and final files of one level
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/views.tsv): $(HANDOFF_DIR)/%/views.tsv: $(HANDOFF_DIR)/%.inputs
	flow/lib/handoff.sh $* $(HANDOFF_BUILD_$*) $(HANDOFF_DIR)/$* $(THREADS)

# Place the bumps on the final die, then hold them to the floorplan's,
# which the grid and the IR checks were built from
$(HANDOFF_DIR)/lds_top/lds_top_bumps.csv: $(HANDOFF_DIR)/bumps.inputs
	@echo "== handoff lds_top: bumps"
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/lds_top/bumps
	@if ! LEVEL=lds_top BUILD_DIR=$(HANDOFF_BUILD_lds_top) BUMPS_DIR=$(HANDOFF_DIR)/lds_top/bumps \
	    openroad -no_init -no_splash -threads 1 -exit flow/lib/handoff_bumps.tcl > $(HANDOFF_DIR)/logs/lds_top_bumps.log 2>&1; then \
	  tail -5 $(HANDOFF_DIR)/logs/lds_top_bumps.log; rm -f $@; exit 1; \
	fi
	@grep '^bumps:' $(HANDOFF_DIR)/logs/lds_top_bumps.log
	@for file in bumps.csv power_sources.toml; do \
	  if ! cmp -s $(HANDOFF_DIR)/lds_top/bumps/$$file $(HANDOFF_BUILD_lds_top)/$$file; then \
	    echo "handoff: the final database's $$file differs from $(HANDOFF_BUILD_lds_top)/$$file"; rm -f $@; exit 1; \
	  fi; \
	done
	mv $(HANDOFF_DIR)/lds_top/bumps/power_sources.toml $(HANDOFF_DIR)/lds_top/lds_top_power_sources.toml
	mv $(HANDOFF_DIR)/lds_top/bumps/bumps.csv $@
	rmdir $(HANDOFF_DIR)/lds_top/bumps

# Hold the partition's delivered views to those that the top read for its
# own views and was closed on, then list every file with its hash
$(HANDOFF_DIR)/manifest.tsv: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/views.tsv) \
  $(HANDOFF_DIR)/lds_top/lds_top_bumps.csv
	@echo "== handoff: partition views against the top's"
	@status=0; \
	for view in lds_partition.lef $(foreach corner,$(HANDOFF_CORNERS),lds_partition_$(corner).lib lds_partition_$(corner)_early.lib); do \
	  if ! cmp -s $(HANDOFF_DIR)/lds_partition/$$view $(PARTITION_VIEWS)/$$view; then \
	    echo "FAIL  $$view differs from $(PARTITION_VIEWS)/$$view, which the top's views were written with"; status=1; \
	  fi; \
	done; \
	stamp=$(HANDOFF_BUILD_lds_top)/6_final.inputs; \
	if [ ! -f $$stamp ]; then \
	  echo "FAIL  no $$stamp, so the partition views that the top was closed on are not known"; status=1; \
	else \
	  for view in lds_partition.lef lds_partition_SS.lib lds_partition_FF.lib; do \
	    hash=$$(sha256sum < $(HANDOFF_DIR)/lds_partition/$$view | cut -d' ' -f1); \
	    if ! grep -q "^$$hash .*/$$view$$" $$stamp; then \
	      echo "FAIL  $$view is not the view that the top's final stage read ($$stamp)"; status=1; \
	    fi; \
	  done; \
	fi; \
	[ $$status -eq 0 ] && echo "PASS  the partition's delivered views are those the top was built and closed on"; \
	exit $$status
	@printf "level\tview\tcorner_or_mode\tfile\tsha256\n" > $@.new
	@for level in $(HANDOFF_LEVELS); do \
	  while IFS=$$'\t' read -r view scope file; do \
	    printf "%s\t%s\t%s\t%s\t%s\n" $$level "$$view" "$$scope" $$level/$$file \
	      $$(sha256sum < $(HANDOFF_DIR)/$$level/$$file | cut -d' ' -f1) >> $@.new; \
	  done < $(HANDOFF_DIR)/$$level/views.tsv; \
	done
	@printf "lds_top\tbumps\tall\tlds_top/lds_top_bumps.csv\t%s\n" \
	  $$(sha256sum < $(HANDOFF_DIR)/lds_top/lds_top_bumps.csv | cut -d' ' -f1) >> $@.new
	@printf "lds_top\tpower sources\tall\tlds_top/lds_top_power_sources.toml\t%s\n" \
	  $$(sha256sum < $(HANDOFF_DIR)/lds_top/lds_top_power_sources.toml | cut -d' ' -f1) >> $@.new
	@printf "all\tcommit\tall\t-\t%s\n" "$$(git describe --always --dirty --abbrev=40)" >> $@.new
	@mv $@.new $@
	@echo "handoff: $$(( $$(wc -l < $@) - 2 )) files listed in $@"

# The top's late and early Liberty against its own timing at the ports, every mode at each corner
VIEW_TIMING_ENV = TOP_NETLIST=$(HANDOFF_BUILD_lds_top)/6_final.v TOP_SPEF=$(HANDOFF_BUILD_lds_top)/6_final.spef \
  PARTITION_VIEW_DIR=$(PARTITION_VIEWS) VIEW_THREADS=$(THREADS)

handoff-check: $(HANDOFF_DIR)/lds_top/views.tsv
	@echo "== handoff check: the top's late and early Liberty against its own timing"
	$(VIEW_TIMING_ENV) VIEW_OUT=build/view_timing TOP_VIEW_DIR=$(HANDOFF_DIR)/lds_top tclsh scripts/view_timing.tcl

# The same check on views whose setup checks are 30 ps kinder, on an early
# view whose arcs are 20 ps later, and on an early view with one hold check
# that is not the late view's; each must fail on its damage
handoff-check-bad: $(HANDOFF_DIR)/lds_top/views.tsv
	@echo "== handoff check: views with every setup 30 ps smaller, expected to fail"
	for view in lds_top_SS.lib lds_top_SS_early.lib; do \
	  VIEW=$(HANDOFF_DIR)/lds_top/$$view BAD_DIR=$(CHECKS_OUT)/view_timing tclsh tests/cases/view_timing_bad.tcl || exit 1; \
	done
	if $(VIEW_TIMING_ENV) VIEW_OUT=$(CHECKS_OUT)/view_timing/run VIEW_CORNERS=SS TOP_VIEW_DIR=$(CHECKS_OUT)/view_timing \
	    tclsh scripts/view_timing.tcl > $(CHECKS_OUT)/view_timing.log 2>&1; then \
	  echo "view timing passed a view 30 ps kinder than the top"; exit 1; \
	fi
	grep "^SS  *input setup .* FAIL$$" $(CHECKS_OUT)/view_timing.log
	@echo "view timing failed the kinder view, as expected"
	@echo "== handoff check: an early view with every clock to output arc 20 ps later, expected to fail"
	mkdir -p $(CHECKS_OUT)/view_timing_early
	cp $(HANDOFF_DIR)/lds_top/lds_top_SS.lib $(CHECKS_OUT)/view_timing_early/
	VIEW=$(HANDOFF_DIR)/lds_top/lds_top_SS_early.lib BAD_DIR=$(CHECKS_OUT)/view_timing_early DAMAGE=arcs \
	  tclsh tests/cases/view_timing_early_bad.tcl
	if $(VIEW_TIMING_ENV) VIEW_OUT=$(CHECKS_OUT)/view_timing_early/run VIEW_CORNERS=SS \
	    TOP_VIEW_DIR=$(CHECKS_OUT)/view_timing_early tclsh scripts/view_timing.tcl > $(CHECKS_OUT)/view_timing_early.log 2>&1; then \
	  echo "view timing passed an early view 20 ps later than the top"; exit 1; \
	fi
	grep "^SS  *clock to output, early .* FAIL$$" $(CHECKS_OUT)/view_timing_early.log
	@echo "view timing failed the early view with later arcs, as expected"
	@echo "== handoff check: an early view with a hold check unlike the late view's, expected to fail"
	mkdir -p $(CHECKS_OUT)/view_timing_early_check
	cp $(HANDOFF_DIR)/lds_top/lds_top_SS.lib $(CHECKS_OUT)/view_timing_early_check/
	VIEW=$(HANDOFF_DIR)/lds_top/lds_top_SS_early.lib BAD_DIR=$(CHECKS_OUT)/view_timing_early_check DAMAGE=check \
	  tclsh tests/cases/view_timing_early_bad.tcl
	if $(VIEW_TIMING_ENV) VIEW_OUT=$(CHECKS_OUT)/view_timing_early_check/run VIEW_CORNERS=SS \
	    TOP_VIEW_DIR=$(CHECKS_OUT)/view_timing_early_check tclsh scripts/view_timing.tcl \
	    > $(CHECKS_OUT)/view_timing_early_check.log 2>&1; then \
	  echo "view timing passed an early view whose checks are not the late view's"; exit 1; \
	fi
	grep "^VIEW TIMING FAIL: .* is not the late view with early arcs: line" $(CHECKS_OUT)/view_timing_early_check.log
	@echo "view timing failed the early view with another hold check, as expected"
