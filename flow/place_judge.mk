# ----------------------------------------------------------------------------
# place_judge.mk : placed timing with margin for the clock tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Judge copy
# ----------------------------------------------------------------------------
# The judge builds a copy of rtl/ taken when it starts, so the sources can
# change while a run is under way. Give each run its own BUILD_DIR.
JUDGE_SOURCE_DIR  = $(BUILD_DIR)/src
JUDGE_DESIGN_JSON = $(JUDGE_SOURCE_DIR)/design.json

# Setup uncertainty added to every setup uncertainty of the constraints in
# the report session: about 20 ps of local skew and 12 ps of OCV on the
# clock paths that two registers do not share.
JUDGE_UNCERTAINTY ?= 32

JUDGE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(JUDGE_DESIGN_JSON)

.PHONY: judge judge-source judge-report

judge: judge-source
	@$(JUDGE_MAKE) place $(BUILD_DIR)/2_3_judge_repair.odb
	@$(JUDGE_MAKE) judge-report

# Files whose content is unchanged keep their dates, so that a second call
# does not start synthesis again.
judge-source:
	@rm -rf $(JUDGE_SOURCE_DIR).new && mkdir -p $(JUDGE_SOURCE_DIR).new $(JUDGE_SOURCE_DIR)
	@cp -r rtl $(JUDGE_SOURCE_DIR).new/
	@rsync -rc --delete $(JUDGE_SOURCE_DIR).new/ $(JUDGE_SOURCE_DIR)/
	@rm -rf $(JUDGE_SOURCE_DIR).new
	@python3 -c 'import json, os, sys; \
	    design = json.load(open(sys.argv[1])); \
	    design["files"] = [os.path.join(sys.argv[2], name) for name in design["files"]]; \
	    text = json.dumps(design, indent=2) + "\n"; \
	    old = open(sys.argv[3]).read() if os.path.exists(sys.argv[3]) else ""; \
	    text != old and open(sys.argv[3], "w").write(text)' \
	    $(DESIGN_JSON) $(JUDGE_SOURCE_DIR) $(JUDGE_DESIGN_JSON)
	@echo "judge: sources of $$(git rev-parse --short HEAD)$$(git diff --quiet -- rtl || echo ' with changes') in $(JUDGE_SOURCE_DIR)"

# ----------------------------------------------------------------------------
# Setup repair on the placement
# ----------------------------------------------------------------------------
$(eval $(call settings_file,2_3_judge_repair,SETUP_MARGIN))
$(eval $(call layout_step,2_3_judge_repair,judge_repair.tcl,$(BUILD_DIR)/2_place.odb))

# ----------------------------------------------------------------------------
# Report at SS
# ----------------------------------------------------------------------------
JUDGE_REPORT = $(REPORT_DIR)/judge_2_3_judge_repair.rpt

# The session holds scan_en at 0, as the functional constraints do at
# sign-off, so the scan enable pins are not counted as endpoints.
judge-report: $(BUILD_DIR)/2_3_judge_repair.odb $(FLOW_DIR)/judge_report.tcl
	@LAYOUT_CORNERS=slow OPEN_SCAN_ENABLE=0 ODB_IN=$< JUDGE_REPORT=$(JUDGE_REPORT) \
	    JUDGE_UNCERTAINTY=$(JUDGE_UNCERTAINTY) \
	    $(call layout_session,judge_report.tcl,judge_report) \
	    && grep '^judge:' $(LOG_DIR)/judge_report.log
