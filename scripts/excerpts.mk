# Release excerpts of the run logs

# Run and sources
# The caller gives RELEASE, RUN, RUN_TEXT and MAKE_LOG (the output of make signoff), for example
#   make excerpts RELEASE=2.0 RUN=rel20b MAKE_LOG=../make_signoff.log \
#     RUN_TEXT="make signoff SIGNOFF_FLAGS=--record on a clean clone of 6c90aec"
# The --release run comes later, so its excerpt is written alone, with KINDS=signoff_release, its own RUN
# and RUN_TEXT, and its output as RELEASE_LOG.
RELEASE ?=
RUN ?=
RUN_TEXT ?=
KINDS ?= signoff own_checks clock_report views_check worst_paths revision_timing revision_paths power
MAKE_LOG ?=
RELEASE_LOG ?=
EXCERPTS_OUT ?= runs/excerpts
EXCERPTS_STAGE ?= $(notdir $(FINAL))
EXCERPTS_REVISION ?= $(ANALYSIS_REVISION)
EXCERPTS_LOGS ?= $(LOGS)
EXCERPTS_REPORTS ?= $(BUILD)/reports
EXCERPTS_REVISION_PATHS ?= $(BUILD)/revision/paths
EXCERPTS_SIGNOFF ?= build/signoff/$(DESIGN)
EXCERPTS_POWER ?= build/dft/power_groups.txt
EXCERPTS_DUTY ?= build/dft/gate_duty.txt

EXCERPTS_SCRIPT = python3 scripts/excerpts.py --stage $(EXCERPTS_STAGE) --revision '$(EXCERPTS_REVISION)' \
	--logs $(EXCERPTS_LOGS) --reports $(EXCERPTS_REPORTS) --revision-paths $(EXCERPTS_REVISION_PATHS) \
	--signoff-dir $(EXCERPTS_SIGNOFF) --power-report $(EXCERPTS_POWER) --duty-report $(EXCERPTS_DUTY) \
	--release-log '$(RELEASE_LOG)'

# Write the chosen kinds into runs/excerpts
excerpts:
	$(EXCERPTS_SCRIPT) --release '$(RELEASE)' --run '$(RUN)' --run-text '$(RUN_TEXT)' --make-log '$(MAKE_LOG)' \
		--out $(EXCERPTS_OUT) --kinds $(KINDS)

# Show the script failing on a make log whose sign-off verdict line was taken out
# The script must exit 1, name the kind and the source, and leave its output folder empty.
EXCERPTS_DEMO = $(BUILD)/excerpts_demo

excerpts-demo:
	grep -qE '^SIGNOFF (PASS|FAIL) ' '$(MAKE_LOG)'
	rm -rf $(EXCERPTS_DEMO)
	mkdir -p $(EXCERPTS_DEMO)/out
	grep -v '^SIGNOFF ' '$(MAKE_LOG)' > $(EXCERPTS_DEMO)/make_signoff.log
	status=0; $(EXCERPTS_SCRIPT) --release demo --run demo --run-text 'make log without its sign-off verdict' \
		--make-log $(EXCERPTS_DEMO)/make_signoff.log --out $(EXCERPTS_DEMO)/out --kinds signoff \
		> $(EXCERPTS_DEMO)/excerpts.log 2>&1 || status=$$?; \
	cat $(EXCERPTS_DEMO)/excerpts.log; \
	test $$status -eq 1
	grep -q "^excerpts: FAIL signoff: $(EXCERPTS_DEMO)/make_signoff.log: no verdict line" $(EXCERPTS_DEMO)/excerpts.log
	test -z "$$(ls -A $(EXCERPTS_DEMO)/out)"
	@echo "excerpts-demo: the script failed on the make log without its sign-off verdict, as it must"

.PHONY: excerpts excerpts-demo
