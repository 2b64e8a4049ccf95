# ECO rounds on the routed layout

# Repair the last violations on the routed layout, which is then the final one
# Hold in the shift mode is repaired first, then setup and limits in the functional mode, then hold in that
# mode, each round at both corners. A shift-mode session cannot see functional setup, so its hold pads on
# the lane inputs, when they came last, broke setup that no later round mended.
# Two rounds between them repair on the kit's next cell revision, functional setup and hold and then shift
# hold, so that a chip timed on that revision finds the block closed too. That revision is slower at the
# slow corner and faster at the fast one, so its repairs hold on sign-off's revision as well, and the last
# round and the final timing read sign-off's again. The revision is the Makefile's ANALYSIS_REVISION.
# The revision's shift-mode hold round pads to 0.03 ns, not 0.1: it cannot see functional setup either, and
# at 0.1 ns it padded 3,635 ends, three buffers of them on the path from lane_valid[2], which then missed
# functional setup on the revision by 0.119 ns (make revision-paths on release 2.0's first build). At 0.03 ns
# it pads 56 ends on that layout and the path misses by 0.009 ns.
$(FINAL).odb: $(STAMPS)/eco | $(LOGS)
	@echo "eco: $(BUILD)"
	$(STAGE_ENV) ECO_INPUT=6_final ECO_OUTPUT=7_1_shift ECO_REPAIR=hold SDC=$(abspath constraints/shift.sdc) \
		timeout $(ECO_HOURS)h $(ROUTE_SCRIPT) flow/eco.tcl 2>&1 | tee $(LOGS)/7_1_shift.log
	$(STAGE_ENV) ECO_INPUT=7_1_shift ECO_OUTPUT=7_2_setup ECO_REPAIR=setup \
		timeout $(ECO_HOURS)h $(ROUTE_SCRIPT) flow/eco.tcl 2>&1 | tee $(LOGS)/7_2_setup.log
	$(STAGE_ENV) ECO_INPUT=7_2_setup ECO_OUTPUT=7_3_revision ECO_REPAIR=setup LIBERTY_REVISION=$(ANALYSIS_REVISION) \
		timeout $(ECO_HOURS)h $(ROUTE_SCRIPT) flow/eco.tcl 2>&1 | tee $(LOGS)/7_3_revision.log
	$(STAGE_ENV) ECO_INPUT=7_3_revision ECO_OUTPUT=7_4_revision_shift ECO_REPAIR=hold LIBERTY_REVISION=$(ANALYSIS_REVISION) \
		ECO_HOLD_MARGIN=0.03 SDC=$(abspath constraints/shift.sdc) \
		timeout $(ECO_HOURS)h $(ROUTE_SCRIPT) flow/eco.tcl 2>&1 | tee $(LOGS)/7_4_revision_shift.log
	$(STAGE_ENV) ECO_INPUT=7_4_revision_shift ECO_OUTPUT=$(notdir $(FINAL)) ECO_REPAIR=hold ECO_GDS=1 \
		timeout $(ECO_HOURS)h $(ROUTE_SCRIPT) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco.log
	for corner in slow fast; do for mode in func shift; do \
		$(STAGE_ENV) CORNERS=$$corner SDC=$(abspath constraints/$$mode.sdc) \
			timeout 1h $(ROUTE_SCRIPT) flow/final_timing.tcl > $(LOGS)/7_eco_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
		cat $(BUILD)/reports/$(notdir $(FINAL))_timing_$${mode}_$$corner.txt; \
	done; done
