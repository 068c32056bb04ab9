# ----------------------------------------------------------------------------
# study.mk : placement study of clk_core at 1966.08 MHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Study copy
# ----------------------------------------------------------------------------
# STUDY_CUTS=1 adds the cuts patch to the release 2.1 copy and builds it in
# a folder of its own.
STUDY_CUTS         ?= 0
STUDY_CUTS_PATCH   ?= runs/R28-study-1966-cuts.patch
STUDY_NAME         ?= study$(if $(filter 1,$(STUDY_CUTS)),_cuts)
STUDY_DIR           = build/$(STUDY_NAME)
STUDY_SOURCE_DIR    = $(STUDY_DIR)/src
STUDY_DESIGN_JSON   = $(STUDY_DIR)/design.json
STUDY_SDC           = $(STUDY_DIR)/$(DESIGN_NAME)_func.sdc
STUDY_THREADS      ?= 4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Four times the fronthaul rate, and clk_cfg still at half of it. Every
# value of the release constraints that is the period, or the period less an
# absolute margin, is replaced (STUDY_SDC_VALUES, release value then study
# value): the two clocks and the clk_cfg waveform, the lane ports' layout
# bound of period less 150 ps, and the one-period bounds on scan_in and the
# two reset pins. Port budgets, uncertainty and derates are absolute and stay.
STUDY_CORE_PERIOD   = 508.626
STUDY_CFG_PERIOD    = 1017.252
STUDY_SDC_VALUES    = 1356.336 $(STUDY_CFG_PERIOD) \
                      678.168 $(STUDY_CORE_PERIOD) \
                      528.168 358.626

# Synthesis bound on the registers behind carry-propagate adders: the
# release keeps 218 ps under the period (460 ps at 678.168).
STUDY_TIGHT_DELAY   = 290

# SLVT is open to every stage. Synthesis still stops above the 32% cap.
STUDY_LAYOUT_DONT_USE = SDF*_SL

STUDY_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(STUDY_DIR) DESIGN_JSON=$(STUDY_DESIGN_JSON) \
             SDC_FILE=$(STUDY_SDC) SYNTH_TIGHT_DELAY=$(STUDY_TIGHT_DELAY) \
             LAYOUT_DONT_USE_CELLS='$(STUDY_LAYOUT_DONT_USE)' THREADS=$(STUDY_THREADS) \
             STUDY_CUTS=$(STUDY_CUTS) STUDY_NAME=$(STUDY_NAME)

.PHONY: study-place study-source study-sdc study-report study-image study-bench

study-place: study-source study-sdc
	@$(STUDY_MAKE) place $(STUDY_DIR)/2_3_study_repair.odb
	@$(STUDY_MAKE) study-report study-image

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Files whose content is unchanged keep their dates, so that a second call
# does not start synthesis again.
study-source:
	@rm -rf $(STUDY_SOURCE_DIR).new && mkdir -p $(STUDY_SOURCE_DIR).new $(STUDY_SOURCE_DIR)
	@cp -r rtl model tb $(STUDY_SOURCE_DIR).new/
	@cd $(STUDY_SOURCE_DIR).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) \
	    || { echo "study: FAIL ($(ECO_PATCH) does not apply)"; exit 1; }
	@if [ "$(STUDY_CUTS)" = 1 ]; then \
	    cd $(STUDY_SOURCE_DIR).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(STUDY_CUTS_PATCH) \
	    || { echo "study: FAIL ($(STUDY_CUTS_PATCH) does not apply)"; exit 1; }; fi
	@rsync -rc --delete $(STUDY_SOURCE_DIR).new/ $(STUDY_SOURCE_DIR)/
	@rm -rf $(STUDY_SOURCE_DIR).new
	@python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    swap = lambda name: name.replace(sys.argv[2], sys.argv[3]); \
	    design["files"] = [swap(name) for name in design["files"]]; \
	    design["bench"]["files"] = [swap(name) for name in design["bench"]["files"]]; \
	    design["model"] = swap(design["model"]); \
	    periods = {"clk_core": float(sys.argv[4]) / 1000, "clk_cfg": float(sys.argv[5]) / 1000}; \
	    [clock.update(period_ns=periods[clock["port"]], target_ns=periods[clock["port"]]) \
	        for clock in design["clocks"]]; \
	    design["goal"]["claimed"] = 1966.08; \
	    text = json.dumps(design, indent=2) + "\n"; \
	    old = open(sys.argv[6]).read() if __import__("os").path.exists(sys.argv[6]) else ""; \
	    text != old and open(sys.argv[6], "w").write(text)' \
	    $(ECO_DESIGN_JSON) $(ECO_SOURCE_DIR)/ $(STUDY_SOURCE_DIR)/ \
	    $(STUDY_CORE_PERIOD) $(STUDY_CFG_PERIOD) $(STUDY_DESIGN_JSON)
	@echo "study: $(STUDY_SOURCE_DIR) from $(ECO_PATCH)$(if $(filter 1,$(STUDY_CUTS)), and $(STUDY_CUTS_PATCH))"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each release value must be found and none may be left.
study-sdc:
	@mkdir -p $(STUDY_DIR)
	@cp $(SDC_FILE) $(STUDY_SDC).new
	@set -- $(STUDY_SDC_VALUES); while [ $$# -ge 2 ]; do \
	    grep -q -- "$$1" $(STUDY_SDC).new || { echo "study: FAIL ($$1 not in $(SDC_FILE))"; exit 1; }; \
	    sed -i "s/$$1/$$2/g" $(STUDY_SDC).new; \
	    grep -q -- "$$1" $(STUDY_SDC).new && { echo "study: FAIL ($$1 left in $(STUDY_SDC))"; exit 1; }; \
	    shift 2; done
	@if cmp -s $(STUDY_SDC).new $(STUDY_SDC); then rm $(STUDY_SDC).new; \
	    else mv $(STUDY_SDC).new $(STUDY_SDC); fi
	@echo "study: $(STUDY_SDC), clk_core $(STUDY_CORE_PERIOD) ps, clk_cfg $(STUDY_CFG_PERIOD) ps"

# ----------------------------------------------------------------------------
# Timing repair on the placement
# ----------------------------------------------------------------------------
$(eval $(call settings_file,2_3_study_repair,SETUP_MARGIN))
$(eval $(call layout_step,2_3_study_repair,study_repair.tcl,$(BUILD_DIR)/2_place.odb))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Each placement is timed at SS alone, in a session of its own.
STUDY_REPORT_STAGES = 2_place 2_3_study_repair

study-report:
	@$(foreach stage,$(STUDY_REPORT_STAGES), \
	    LAYOUT_CORNERS=slow ODB_IN=$(BUILD_DIR)/$(stage).odb \
	    STUDY_REPORT=$(REPORT_DIR)/study_$(stage).rpt \
	    $(call layout_session,study_report.tcl,study_report_$(stage)) \
	    && grep '^study:' $(LOG_DIR)/study_report_$(stage).log || exit 1;)

# Picture of the repaired placement
study-image:
	@IMAGE_DEF=$(BUILD_DIR)/2_3_study_repair.def IMAGE_OUT=$(BUILD_DIR)/2_3_study_repair.png IMAGE_WIDTH=600 \
	    $(PYTHON_EXE) $(FLOW_DIR)/image.py > $(LOG_DIR)/study_image.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/study_image.log; exit 1; }
	@echo "study: $(BUILD_DIR)/2_3_study_repair.png"

# ----------------------------------------------------------------------------
# Release 2.1 bench on the study copy
# ----------------------------------------------------------------------------
# The release 2.1 configuration with its design line on the copy's design
# file. Only the bench is run, in an output folder of its own.
study-bench: study-source
	@sed 's#^design *=.*#design = "$(STUDY_DESIGN_JSON)"#; s/^name = .*//' \
	    signoff/$(ECO_NAME).toml > $(STUDY_DIR)/bench.toml
	@signoff run $(STUDY_DIR)/bench.toml --only bench -j $(STUDY_THREADS) \
	    --out build/signoff/$(STUDY_NAME)_bench > $(STUDY_DIR)/bench.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) +bench|^figures:' $(STUDY_DIR)/bench.log; \
	    grep -qE '^PASS +bench' $(STUDY_DIR)/bench.log
