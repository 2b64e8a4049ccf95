# Marmot-FBC build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

DESIGN := marmot_fbc
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
VIEWS := $(BUILD)/views
# The layout repeats exactly only at one thread count, so the count is pinned here
THREADS := 6
export THREADS

# Liberty of the slow corner, as flow/libraries.tcl chooses it for every step
LIBRARIES := flow/libraries.tcl
SLOW_LIBS := $(shell tclsh $(LIBRARIES) slow)
ifeq ($(strip $(SLOW_LIBS)),)
$(error $(LIBRARIES) gave no Liberty for the slow corner)
endif

RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := constraints/common.tcl constraints/func.sdc constraints/shift.sdc
FLOW_SDC := constraints/func.sdc
STAGE_SCRIPTS := $(addprefix flow/,floorplan.tcl place.tcl spare_cells.tcl cts.tcl clock_trunks.tcl route.tcl finish.tcl eco.tcl final_timing.tcl views.tcl)
FINAL := $(BUILD)/7_eco
FLOW_COMMON := $(filter-out $(STAGE_SCRIPTS) flow/stamp.sh,$(wildcard flow/*.tcl))
STAMP := flow/stamp.sh
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Hours allowed to each step
SYNTH_HOURS := 1
FLOORPLAN_HOURS := 1
PLACE_HOURS := 2
CTS_HOURS := 2
ROUTE_HOURS := 4
FINISH_HOURS := 2
ECO_HOURS := 2
EQUIV_WALL_S := 1800
export EQUIV_WALL_S

STAGE_ENV = BUILD=$(abspath $(BUILD)) FINAL=$(notdir $(FINAL)) SDC=$(abspath $(FLOW_SDC)) NETLIST=$(abspath $(BUILD)/1_synth.v)

.PHONY: all bench synth floorplan place cts route finish eco views equiv equiv-route equiv-final equiv-merge-demo \
	early signoff ci ci-signoff floorplan-check floorplan-check-demo clean FORCE

all: views

$(STAMPS) $(LOGS) $(VIEWS):
	@mkdir -p $@

# Testbench
bench:
	@echo "bench: tb/run.sh"
	SIMULATOR=$(SIMULATOR) tb/run.sh

# Synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth: FORCE | $(STAMPS)
	@$(STAMP) $@ $(RTL) $(SYNTHESIS_SCRIPT) $(LIBRARIES) tools/gate_test_enable.py $(CONSTRAINTS) tools/tools.mk -- $(THREADS)

$(BUILD)/1_synth.v: $(STAMPS)/synth | $(LOGS)
	@echo "synth: $(words $(RTL)) RTL files"
	rm -rf $(BUILD)/synth_hints
	mkdir -p $(BUILD)/reports
	BUILD=$(abspath $(BUILD)) RTL_FILES="$(abspath $(RTL))" SDC=$(abspath $(FLOW_SDC)) \
		timeout $(SYNTH_HOURS)h $(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth.log
	$(CONNECT_GATE_TEST) $(BUILD)/1_synth_mapped.v $@
	cat $(BUILD)/reports/synth_units.txt

# Layout stages, each restarting from the database of the one before
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb
eco: $(FINAL).odb

$(STAMPS)/floorplan: FORCE | $(STAMPS)
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) -- $(THREADS)

$(STAMPS)/place: FORCE | $(STAMPS)
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/place.tcl flow/spare_cells.tcl $(FLOW_COMMON) $(CONSTRAINTS) -- $(THREADS)

$(STAMPS)/cts: FORCE | $(STAMPS)
	@$(STAMP) $@ $(BUILD)/3_place.odb flow/cts.tcl flow/clock_trunks.tcl $(FLOW_COMMON) $(CONSTRAINTS) -- $(THREADS)

$(STAMPS)/route: FORCE | $(STAMPS)
	@$(STAMP) $@ $(BUILD)/4_cts.odb flow/route.tcl flow/clock_trunks.tcl $(FLOW_COMMON) $(CONSTRAINTS) -- $(THREADS)

$(STAMPS)/finish: FORCE | $(STAMPS)
	@$(STAMP) $@ $(BUILD)/5_route.odb flow/finish.tcl $(FLOW_COMMON) $(CONSTRAINTS) -- $(THREADS)

$(STAMPS)/eco: FORCE | $(STAMPS)
	@$(STAMP) $@ $(BUILD)/6_final.odb flow/eco.tcl flow/clock_trunks.tcl flow/eco.mk flow/final_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) -- $(THREADS)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v
$(STAMPS)/place: $(BUILD)/2_floorplan.odb
$(STAMPS)/cts: $(BUILD)/3_place.odb
$(STAMPS)/route: $(BUILD)/4_cts.odb
$(STAMPS)/finish: $(BUILD)/5_route.odb
$(STAMPS)/eco: $(BUILD)/6_final.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan | $(LOGS)
	@echo "floorplan: $(BUILD)"
	$(STAGE_ENV) timeout $(FLOORPLAN_HOURS)h $(ROUTE_SCRIPT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_place.odb: $(STAMPS)/place | $(LOGS)
	@echo "place: $(BUILD)"
	$(STAGE_ENV) timeout $(PLACE_HOURS)h $(ROUTE_SCRIPT) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(BUILD)/4_cts.odb: $(STAMPS)/cts | $(LOGS)
	@echo "cts: $(BUILD)"
	$(STAGE_ENV) timeout $(CTS_HOURS)h $(ROUTE_SCRIPT) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(BUILD)/5_route.odb: $(STAMPS)/route | $(LOGS)
	@echo "route: $(BUILD)"
	$(STAGE_ENV) timeout $(ROUTE_HOURS)h $(ROUTE_SCRIPT) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

$(BUILD)/6_final.odb: $(STAMPS)/finish | $(LOGS)
	@echo "finish: $(BUILD)"
	$(STAGE_ENV) timeout $(FINISH_HOURS)h $(ROUTE_SCRIPT) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# Repair the last violations on the routed layout, which is then the final one
include flow/eco.mk

# Netlist of a layout stage, for the equivalence check
$(BUILD)/%.v: $(BUILD)/%.odb
	@echo "netlist: $@"
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) | $(ROUTE_STDIN) > $(LOGS)/$*_netlist.log 2>&1

# Equivalence of the synthesized netlist and the RTL
equiv: $(BUILD)/1_synth.v
	$(EQUIVALENCE) $(BUILD)/equiv/synth $(BUILD)/reference.v $(BUILD)/1_synth.v \
		$(BUILD)/reference.findings $(BUILD)/synth_hints

# Equivalence of a layout netlist and the RTL, with the scan outputs taken off both
$(BUILD)/reference_noscan.v: $(STAMPS)/synth
	@echo "reference without scan outputs"
	$(SYNTHESIS_REFERENCE) --remove-port scan_out --findings $(BUILD)/reference_noscan.findings \
		-o $@ $(abspath $(RTL)) > $(LOGS)/reference_noscan.log 2>&1

equiv-route: $(BUILD)/5_route.v $(BUILD)/reference_noscan.v
	REMOVE_PORT=scan_out $(EQUIVALENCE) $(BUILD)/equiv/route $(BUILD)/reference_noscan.v $(BUILD)/5_route.v \
		$(BUILD)/reference_noscan.findings $(BUILD)/synth_hints

equiv-final: $(FINAL).odb $(BUILD)/reference_noscan.v
	REMOVE_PORT=scan_out $(EQUIVALENCE) $(BUILD)/equiv/final $(BUILD)/reference_noscan.v $(FINAL).v \
		$(BUILD)/reference_noscan.findings $(BUILD)/synth_hints

# Show the merge of gate copies refusing a copy whose enable is not its gate's, and a copy whose enable is
# another function of its gate's registers. The cell Liberty is the first of the slow corner's.
MERGE_GATE_COPIES := python3 tools/merge_gate_copies.py $(firstword $(SLOW_LIBS))
equiv-merge-demo: $(FINAL).odb
	status=0; $(MERGE_GATE_COPIES) $(FINAL).v $(BUILD)/merge_bad.v --break-one > $(LOGS)/merge_bad.log 2>&1 || status=$$?; \
	cat $(LOGS)/merge_bad.log; \
	test $$status -eq 1 && grep -q 'copies fail the input check' $(LOGS)/merge_bad.log
	status=0; $(MERGE_GATE_COPIES) $(FINAL).v $(BUILD)/merge_bad.v --break-function > $(LOGS)/merge_bad_function.log 2>&1 || status=$$?; \
	cat $(LOGS)/merge_bad_function.log; \
	test $$status -eq 1 && grep -q 'a different function' $(LOGS)/merge_bad_function.log

# Constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/$(DESIGN).early

# Floorplan and scan targets on the placed design
floorplan-check: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def \
		--chains $(BUILD)/scan_chains.txt --pending signoff/pending

# Show the floorplan check failing on a turned macro, misplaced pins, a netlist off the sized utilization
# and broken chain orders
floorplan-check-demo: $(BUILD)/3_place.odb
	sh scripts/check_floorplan_bad_input.sh $(BUILD)

# Hand-off views
# Extraction, the constraints and the timing models run in OpenROAD, which sign-off times with. The LEF
# comes before the models, whose pins session reads it.
# Sign-off's RC corners scale every extracted capacitance: 1.12 at the slow corner, 0.88 at the fast one.
TIMER = openroad -no_init -no_splash -threads $(THREADS) -exit
VIEW_ENV = BUILD=$(abspath $(BUILD)) FINAL=$(notdir $(FINAL))
VIEW_SCRIPTS := flow/views.tcl $(LIBRARIES) scripts/timing_models.py scripts/flatten_sdc.tcl scripts/scale_spef.py scripts/lef_origin.py
MAX_RC_SCALE := 1.12
MIN_RC_SCALE := 0.88

views: $(VIEWS)/$(DESIGN).v

$(STAMPS)/views: FORCE | $(STAMPS)
	@$(STAMP) $@ $(FINAL).odb $(FINAL).def $(FINAL).gds $(FINAL).v $(VIEW_SCRIPTS) $(CONSTRAINTS) \
		-- $(THREADS) $(MAX_RC_SCALE) $(MIN_RC_SCALE)

$(STAMPS)/views: $(FINAL).odb

$(VIEWS)/$(DESIGN).v: $(STAMPS)/views | $(VIEWS) $(LOGS)
	@echo "views: $(VIEWS)"
	rm -f $(VIEWS)/*
	$(VIEW_ENV) VIEW_STEP=extract $(TIMER) flow/views.tcl 2>&1 | tee $(LOGS)/views_extract.log
	python3 scripts/scale_spef.py $(BUILD)/views_work/$(DESIGN)_nominal.spef $(VIEWS)/$(DESIGN)_max.spef \
		--factor $(MAX_RC_SCALE) --label "slow corner, max RC"
	python3 scripts/scale_spef.py $(BUILD)/views_work/$(DESIGN)_nominal.spef $(VIEWS)/$(DESIGN)_min.spef \
		--factor $(MIN_RC_SCALE) --label "fast corner, min RC"
	$(VIEW_ENV) VIEW_STEP=sdc MODE=func $(TIMER) flow/views.tcl 2>&1 | tee $(LOGS)/views_sdc_func.log
	$(VIEW_ENV) VIEW_STEP=sdc MODE=shift $(TIMER) flow/views.tcl 2>&1 | tee $(LOGS)/views_sdc_shift.log
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(abspath $(FINAL).odb) \
		$(abspath $(BUILD))/views_work/$(DESIGN)_abstract.lef | $(ROUTE_STDIN) 2>&1 | tee $(LOGS)/views_lef.log
	python3 scripts/lef_origin.py $(BUILD)/views_work/$(DESIGN)_abstract.lef $(VIEWS)/$(DESIGN).lef --def $(FINAL).def
	for corner in slow fast; do for step in environment model pins models; do \
		$(VIEW_ENV) VIEW_STEP=$$step CORNER=$$corner $(TIMER) flow/views.tcl 2>&1 | tee $(LOGS)/views_$${step}_$$corner.log; \
	done; done
	cp $(FINAL).gds $(VIEWS)/$(DESIGN).gds
	cp $(FINAL).v $@
	ls -l $(VIEWS)

# Own check of the views against the final layout and the block's own timing
# The demonstration moves one pin of the LEF and removes one arc of the slow late model, and passes only
# when the check fails on both. The second one hands the check the model writer's nominal models, used
# with the chip's derates on the instance as release 1.0's models were, and passes only when the check
# finds them reading more slack than the flat block.
VIEW_CHECK = python3 scripts/check_views.py --layout-def $(FINAL).def --router "$(ROUTE_SCRIPT)" --timer "$(TIMER)"

views-check: views
	$(VIEW_CHECK) --views $(VIEWS) --out $(BUILD)/views_check 2>&1 | tee $(LOGS)/views_check.log

views-check-demo: views
	rm -rf $(BUILD)/views_broken
	python3 scripts/break_views.py $(VIEWS) $(BUILD)/views_broken
	! $(VIEW_CHECK) --views $(BUILD)/views_broken --out $(BUILD)/views_check_broken --only lef,liberty \
		--corners slow 2>&1 | tee $(LOGS)/views_check_demo.log
	grep -q "^FAIL lef: " $(LOGS)/views_check_demo.log
	grep -q "^FAIL liberty: " $(LOGS)/views_check_demo.log
	@echo "views-check-demo: the check failed on the broken views, as it must"

views-check-models-demo: views
	rm -rf $(BUILD)/views_nominal
	mkdir -p $(BUILD)/views_nominal
	for view in $(VIEWS)/*; do ln -s $(abspath $$view) $(BUILD)/views_nominal/; done
	for corner in slow_1p08V_125C fast_1p32V_m40C; do for side in late early; do \
		ln -sf $(abspath $(BUILD)/views_work/$(DESIGN)_$${corner}_nominal.lib) \
			$(BUILD)/views_nominal/$(DESIGN)_$${corner}_$$side.lib; \
	done; done
	! $(VIEW_CHECK) --views $(BUILD)/views_nominal --out $(BUILD)/views_check_nominal --only liberty \
		--derate-instance 2>&1 | tee $(LOGS)/views_check_models_demo.log
	grep -q "^FAIL liberty: slow .* outside " $(LOGS)/views_check_models_demo.log
	grep -q "^FAIL liberty: fast .* outside " $(LOGS)/views_check_models_demo.log
	@echo "views-check-models-demo: the check failed on the nominal models, as it must"

.PHONY: views-check views-check-demo views-check-models-demo

# Scan chains of the final netlist
DFT := build/dft
SIMULATE := tools/simulate.sh
FINAL_NETLIST := $(FINAL).v

FINAL_CHAINS := $(BUILD)/scan_chains.txt

scan-shift: $(FINAL).odb
	python3 scripts/scan_shift.py --simulate $(SIMULATE) --netlist $(FINAL_NETLIST) \
		--chains $(FINAL_CHAINS) --out $(DFT)/scan/final

scan-shift-demo: $(FINAL).odb
	python3 scripts/scan_shift.py --simulate $(SIMULATE) --break-chains --netlist $(FINAL_NETLIST) \
		--chains $(FINAL_CHAINS) --out $(DFT)/scan/broken

# Reset values of the RTL and netlists
reset-check: $(BUILD)/1_synth.v $(FINAL).odb
	SIMULATE=$(SIMULATE) scripts/reset_check.sh --out $(DFT)/reset $(BUILD)/1_synth.v $(FINAL_NETLIST)

reset-check-demo:
	SIMULATE=$(SIMULATE) scripts/reset_check.sh --break-rtl --out $(DFT)/reset_broken

# Clock insertion, skew and ratio-path skew at both corners
clock-report: $(FINAL).odb
	LAYOUT=$(abspath $(FINAL).odb) CORNER=slow $(ROUTE_SCRIPT) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_slow.log
	LAYOUT=$(abspath $(FINAL).odb) CORNER=fast $(ROUTE_SCRIPT) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_fast.log

# Show the clock report failing on a layout in which one trunk stage has lost its wire, and on a flop whose
# clock pin is tied off but whose name is no spare's
TRUNK_DEMO_NET := clk_fast_trunk_centre_1_net
clock-report-demo: $(FINAL).odb
	awk '/^    - $(TRUNK_DEMO_NET) /{net=1} net && /^      (\+ ROUTED|NEW) /{if (/;$$/) {print "      ;"; net=0} next} {print} net && /;$$/{net=0}' \
		$(FINAL).def > $(BUILD)/trunk_bad.def
	! LAYOUT=$(abspath $(BUILD)/trunk_bad.def) CORNER=slow $(ROUTE_SCRIPT) scripts/clock_report.tcl > $(LOGS)/clock_report_demo.log 2>&1
	grep "clock trunk wires: $(TRUNK_DEMO_NET) has no extracted wire" $(LOGS)/clock_report_demo.log
	sed 's/\bspare_west_0_flop\b/u_rstgen_tied_flop/g' $(FINAL).def > $(BUILD)/clock_bad.def
	! LAYOUT=$(abspath $(BUILD)/clock_bad.def) CORNER=slow $(ROUTE_SCRIPT) scripts/clock_report.tcl \
		> $(LOGS)/clock_report_demo_spare.log 2>&1
	grep "^clock report: [0-9]* \(spare flops\|register clock pins\|misses\)" $(LOGS)/clock_report_demo_spare.log
	grep -q "^clock report: 1 register clock pins have no clock, first u_rstgen_tied_flop/CLK" $(LOGS)/clock_report_demo_spare.log
	@echo "clock-report-demo: the report failed on the lost trunk wire and on the tied flop that is no spare, as it must"

# Coverage of the bench
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(DFT)/signoff_coverage

.PHONY: scan-shift scan-shift-demo reset-check reset-check-demo clock-report clock-report-demo coverage

# Power of a sign-off run by group and unit, and the load duty of the register groups on the workload
POWER_RUN := build/signoff/$(DESIGN)

power-groups:
	mkdir -p $(DFT)
	python3 scripts/power_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.v \
		| tee $(DFT)/power_groups.txt

enable-duty:
	DUTY_OUT=$(DFT)/duty scripts/enable_duty.sh

# Duty of each clock gate: its output clock's toggle rate over its input clock's, from a sign-off run
gate-duty:
	mkdir -p $(DFT)
	python3 scripts/gate_duty.py $(POWER_RUN)/activity/activity.tcl | tee $(DFT)/gate_duty.txt

# Picture of the final layout, cells coloured by unit, for the README
layout-picture: $(FINAL).odb
	DEF=$(abspath $(FINAL).def) PNG=$(abspath doc/images/layout.png) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl

.PHONY: power-groups enable-duty gate-duty layout-picture

# Router violations, unrouted nets and extracted slack of the final layout against the pending list
FINAL_TIMING = $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/reports/$(notdir $(FINAL))_timing_$(mode)_$(corner).txt))

route-check: $(FINAL).odb
	python3 scripts/check_route.py --log $(LOGS)/$(notdir $(FINAL)).log --pending signoff/pending $(FINAL_TIMING)

# Show the route check failing on a negative slack and on a log without the unrouted-net count
route-check-demo: $(FINAL).odb
	sed -E 's/: [0-9.-]+ ns at /: -0.500 ns at /' $(word 1,$(FINAL_TIMING)) > $(BUILD)/route_bad_timing.txt
	! python3 scripts/check_route.py --log $(LOGS)/$(notdir $(FINAL)).log --pending signoff/pending \
		$(BUILD)/route_bad_timing.txt $(wordlist 2,4,$(FINAL_TIMING))
	grep -v '^unrouted nets:' $(LOGS)/$(notdir $(FINAL)).log > $(BUILD)/route_bad.log
	! python3 scripts/check_route.py --log $(BUILD)/route_bad.log --pending signoff/pending $(FINAL_TIMING)

.PHONY: route-check route-check-demo

# Final timing of the final layout on another revision of the cell Liberty
# The layout is read as it stands and never rebuilt, so that a released layout can be timed. Old reports
# are removed first, so that a session that writes none fails the target.
ANALYSIS_REVISION := 0.1.4
REVISION_TIMING = $(foreach mode,func shift,$(foreach corner,slow fast,\
	$(BUILD)/reports/$(notdir $(FINAL))_timing_$(mode)_$(corner)_$(ANALYSIS_REVISION).txt))

revision-timing: | $(LOGS)
	rm -f $(REVISION_TIMING)
	for corner in slow fast; do for mode in func shift; do \
		echo "revision-timing: $$mode $$corner on $(ANALYSIS_REVISION)"; \
		$(STAGE_ENV) CORNERS=$$corner SDC=$(abspath constraints/$$mode.sdc) LIBERTY_REVISION=$(ANALYSIS_REVISION) \
			timeout 1h $(ROUTE_SCRIPT) flow/final_timing.tcl \
			> $(LOGS)/$(notdir $(FINAL))_timing_$${mode}_$${corner}_$(ANALYSIS_REVISION).log 2>&1 || exit 1; \
	done; done
	cat $(REVISION_TIMING)

.PHONY: revision-timing

# Worst paths on the analysis revision beside the same paths on sign-off's, and the Liberty tables
# Each group's worst path is found at the slow corner for setup and recovery and at the fast one for hold
# and removal, then timed again through the same pins and edges on sign-off's revision.
REVISION_DIR = $(BUILD)/revision

revision-paths: | $(LOGS)
	rm -rf $(REVISION_DIR)/paths
	mkdir -p $(REVISION_DIR)/paths
	for corner in slow fast; do for mode in func shift; do \
		name=$(abspath $(REVISION_DIR))/paths/$${mode}_$$corner; \
		echo "revision-paths: $$mode $$corner, worst paths on $(ANALYSIS_REVISION)"; \
		$(STAGE_ENV) CORNERS=$$corner SDC=$(abspath constraints/$$mode.sdc) LIBERTY_REVISION=$(ANALYSIS_REVISION) \
			PATHS=$${name}_$(ANALYSIS_REVISION) timeout 1h $(ROUTE_SCRIPT) scripts/revision_paths.tcl \
			> $(LOGS)/revision_paths_$${mode}_$${corner}_$(ANALYSIS_REVISION).log 2>&1 || exit 1; \
		echo "revision-paths: $$mode $$corner, the same paths on sign-off's revision"; \
		$(STAGE_ENV) CORNERS=$$corner SDC=$(abspath constraints/$$mode.sdc) PATHS=$${name}_signoff \
			PATHS_FROM=$${name}_$(ANALYSIS_REVISION).paths timeout 1h $(ROUTE_SCRIPT) scripts/revision_paths.tcl \
			> $(LOGS)/revision_paths_$${mode}_$${corner}_signoff.log 2>&1 || exit 1; \
		python3 scripts/compare_paths.py $${name}_signoff.rpt $${name}_$(ANALYSIS_REVISION).rpt \
			--out $${name}_compared.txt; \
	done; done

revision-liberty:
	mkdir -p $(REVISION_DIR)
	for corner in slow fast; do \
		python3 scripts/compare_liberty.py --def $(FINAL).def --corner $$corner --after $(ANALYSIS_REVISION) \
			--out $(REVISION_DIR)/liberty_$$corner.txt; \
	done

# Show the three analysis scripts failing on a pin that the layout lacks, a report line that cannot be read
# and a DEF whose components fall short of their count
revision-demo: | $(LOGS)
	rm -rf $(REVISION_DIR)/broken
	mkdir -p $(REVISION_DIR)/broken
	sed 's/u_skid\.entry\[0\]\[14\]/u_skid.entry[0][99]/' $(REVISION_DIR)/paths/func_slow_$(ANALYSIS_REVISION).paths \
		> $(REVISION_DIR)/broken/func_slow.paths
	! $(STAGE_ENV) CORNERS=slow PATHS=$(abspath $(REVISION_DIR))/broken/func_slow \
		PATHS_FROM=$(abspath $(REVISION_DIR))/broken/func_slow.paths \
		timeout 1h $(ROUTE_SCRIPT) scripts/revision_paths.tcl > $(LOGS)/revision_demo_paths.log 2>&1
	grep -q "revision paths: no pin .*entry\[0\]\[99\]" $(LOGS)/revision_demo_paths.log
	sed '0,/ clk_fast (in)$$/s/ clk_fast (in)$$/ clk_fast [in]/' $(REVISION_DIR)/paths/func_slow_signoff.rpt \
		> $(REVISION_DIR)/broken/func_slow_signoff.rpt
	! python3 scripts/compare_paths.py $(REVISION_DIR)/broken/func_slow_signoff.rpt \
		$(REVISION_DIR)/paths/func_slow_$(ANALYSIS_REVISION).rpt --out $(REVISION_DIR)/broken/func_slow.txt \
		> $(LOGS)/revision_demo_compare.log 2>&1
	grep -q "compare paths: FAIL .*cannot read .*clk_fast \[in\]" $(LOGS)/revision_demo_compare.log
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && /^ *- / && ++count == 1000 {next} {print}' \
		$(FINAL).def > $(REVISION_DIR)/broken/layout.def
	! python3 scripts/compare_liberty.py --def $(REVISION_DIR)/broken/layout.def --corner slow \
		--after $(ANALYSIS_REVISION) --out $(REVISION_DIR)/broken/liberty.txt > $(LOGS)/revision_demo_liberty.log 2>&1
	grep -q "compare liberty: FAIL .*components read, .* declared" $(LOGS)/revision_demo_liberty.log
	@echo "revision-demo: the three scripts failed on their broken inputs, as they must"

.PHONY: revision-paths revision-liberty revision-demo

# Sign-off of the whole flow
# The command runs first and every own check runs after it, whatever failed, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS :=
OWN_CHECKS := equiv-final equiv-merge-demo floorplan-check floorplan-check-demo scan-shift scan-shift-demo reset-check reset-check-demo clock-report clock-report-demo \
	views-check views-check-demo views-check-models-demo

signoff: views
	status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k -j 3 $(OWN_CHECKS) || status=1; \
	echo "own checks and sign-off: exit $$status"; \
	exit $$status

# What CI runs on every landing
ci-signoff:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci: ci-signoff early floorplan-check floorplan-check-demo route-check route-check-demo equiv-final equiv-merge-demo

# Release excerpts of the run logs
include scripts/excerpts.mk

clean:
	rm -rf $(BUILD)
