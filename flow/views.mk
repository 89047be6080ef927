# Hand-off views from the final database, each written in an OpenROAD session of its own. ASAP7 has one set of
# extraction rules, so the one SPEF serves the SS, TT and FF models.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_DATABASE := $(BUILD)/final/$(DESIGN).odb
VIEW_SESSION := flow/views.tcl flow/setup.tcl scripts/timing_session.tcl scripts/model_session.tcl scripts/derate_timing_model.tcl
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_OPENROAD := openroad -no_init -exit
VIEW_TIME = /usr/bin/time -f '%e s %M kB' -o $(VIEWS)/$(1).time

.PHONY: views check-views check-views-lef check-views-sdc check-views-model views-selftest

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Run a views session with its log in the first argument.
view_session = $(call VIEW_TIME,$(1)) $(VIEW_OPENROAD) flow/views.tcl > $(VIEWS)/$(1).log 2>&1 \
    || (tail -20 $(VIEWS)/$(1).log; exit 1)

$(VIEWS)/$(DESIGN).lef: $(VIEW_DATABASE) $(VIEW_SESSION)
	@mkdir -p $(VIEWS)
	DATABASE=$(VIEW_DATABASE) VIEW=abstract $(call view_session,abstract)

# The SS model carries the whole grade set-up, and the TT and FF models the on-chip variation and the SRAM derate
# without the aging.
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_DATABASE) $(CHECK_SPEF) $(VIEW_SESSION) $(SDC)
	@mkdir -p $(VIEWS)
	DATABASE=$(VIEW_DATABASE) SPEF=$(CHECK_SPEF) VIEW=model CORNER=$* GRADE_AGING=$(if $(filter SS,$*),1,0) \
	    $(call view_session,$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_DATABASE) $(CHECK_SPEF) $(VIEW_SESSION) $(SDC)
	@mkdir -p $(VIEWS)
	DATABASE=$(VIEW_DATABASE) SPEF=$(CHECK_SPEF) VIEW=sdc MODE=$* CORNER=SS $(call view_session,$*_sdc)

$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v: $(VIEWS)/%: $(BUILD)/final/%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(CHECK_SPEF)
	@mkdir -p $(VIEWS)
	cp $< $@

# the SS model as write_timing_model writes it, before derate_timing_model.tcl shifts it
MODEL_UNDERATED := $(BUILD)/model_derates/$(DESIGN)_SS.lib

# read-back checks on the views
VIEW_CHECKS := $(CHECKS)/views
VIEW_STA := sta -no_splash -exit

check-views: check-views-lef check-views-sdc check-views-model

check-views-lef: $(VIEWS)/$(DESIGN).lef $(VIEW_DATABASE) scripts/check_view_lef.tcl scripts/check_result.tcl
	@mkdir -p $(VIEW_CHECKS)
	@DATABASE=$(VIEW_DATABASE) LEF=$< $(call check_openroad,scripts/check_view_lef.tcl,$(VIEW_CHECKS)/lef.log)

VIEW_SDC_CHECKS := $(foreach mode,$(VIEW_MODES),check-views-sdc-$(mode))
.PHONY: $(VIEW_SDC_CHECKS)
check-views-sdc: $(VIEW_SDC_CHECKS)

$(VIEW_SDC_CHECKS): check-views-sdc-%: $(VIEWS)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v scripts/check_view_sdc.tcl scripts/check_result.tcl
	@mkdir -p $(VIEW_CHECKS)
	@SDC=$< NETLIST=$(VIEWS)/$(DESIGN).v $(VIEW_STA) scripts/check_view_sdc.tcl > $(VIEW_CHECKS)/sdc_$*.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|check_view_sdc|Error)' $(VIEW_CHECKS)/sdc_$*.log; exit $$status

# flat times of the routed block at SS with the grade set-up, then the SS model's in a wrapper
$(VIEW_CHECKS)/flat_SS.txt: $(VIEW_DATABASE) $(CHECK_SPEF) $(SDC) $(VIEW_SESSION) scripts/check_view_model.tcl
	@mkdir -p $(VIEW_CHECKS)
	@DATABASE=$(VIEW_DATABASE) SPEF=$(CHECK_SPEF) SIDE=flat RESULT_DIR=$(VIEW_CHECKS) CORNER=SS \
	    $(call check_openroad,scripts/check_view_model.tcl,$(VIEW_CHECKS)/flat_SS.log)

check-views-model: $(VIEW_CHECKS)/flat_SS.txt $(VIEWS)/$(DESIGN)_SS.lib scripts/check_view_model.tcl
	@SIDE=model RESULT_DIR=$(VIEW_CHECKS) CORNER=SS MODEL=$(VIEWS)/$(DESIGN)_SS.lib \
	    $(VIEW_STA) scripts/check_view_model.tcl > $(VIEW_CHECKS)/model_SS.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|note|check_view_model|Error)' $(VIEW_CHECKS)/model_SS.log; exit $$status

# Each read-back check on the views and on faulty copies that tests/cases writes from them. An expected failure
# counts only with the check's own message (expect_failure in flow/checks.mk).
VIEW_SELFTEST := $(VIEW_CHECKS)/selftest

# the block timed without derates, as write_timing_model sees it, which the SS model must match
$(VIEW_SELFTEST)/flat_SS.txt: $(VIEW_DATABASE) $(CHECK_SPEF) $(SDC) $(VIEW_SESSION) scripts/check_view_model.tcl
	@mkdir -p $(VIEW_SELFTEST) $(SELFTEST)
	@DATABASE=$(VIEW_DATABASE) SPEF=$(CHECK_SPEF) SIDE=flat GRADE_DERATE=0 RESULT_DIR=$(VIEW_SELFTEST) CORNER=SS \
	    $(call check_openroad,scripts/check_view_model.tcl,$(VIEW_SELFTEST)/flat_SS.log)

views-selftest: $(VIEWS)/$(DESIGN).lef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN).v \
    $(VIEWS)/$(DESIGN)_SS.lib $(VIEW_SELFTEST)/flat_SS.txt $(VIEW_CHECKS)/flat_SS.txt tests/cases/lef_faults.tcl \
    tests/cases/sdc_faults.tcl tests/cases/model_faults.tcl
	@mkdir -p $(VIEW_SELFTEST)/grade $(SELFTEST)
	tclsh tests/cases/lef_faults.tcl $(VIEWS)/$(DESIGN).lef $(VIEW_SELFTEST)/lef
	tclsh tests/cases/sdc_faults.tcl $(VIEWS)/$(DESIGN)_func.sdc $(VIEW_SELFTEST)/sdc
	tclsh tests/cases/model_faults.tcl $(VIEWS)/$(DESIGN)_SS.lib $(MODEL_UNDERATED) $(VIEW_SELFTEST)/model
	cp $(VIEW_CHECKS)/flat_SS.txt $(VIEW_SELFTEST)/grade/flat_SS.txt
	$(call expect_pass,lef_good,DATABASE=$(VIEW_DATABASE) LEF=$(VIEWS)/$(DESIGN).lef $(CHECK_OPENROAD) scripts/check_view_lef.tcl,^check_view_lef: 0 failed)
	$(call expect_failure,lef_pin_missing,DATABASE=$(VIEW_DATABASE) LEF=$(VIEW_SELFTEST)/lef/pin_missing.lef $(CHECK_OPENROAD) scripts/check_view_lef.tcl,^FAIL  1 of .* pins missing)
	$(call expect_failure,lef_pin_wrong_edge,DATABASE=$(VIEW_DATABASE) LEF=$(VIEW_SELFTEST)/lef/pin_wrong_edge.lef $(CHECK_OPENROAD) scripts/check_view_lef.tcl,^FAIL  1 pins on another edge)
	$(call expect_failure,lef_pin_wrong_layer,DATABASE=$(VIEW_DATABASE) LEF=$(VIEW_SELFTEST)/lef/pin_wrong_layer.lef $(CHECK_OPENROAD) scripts/check_view_lef.tcl,^FAIL  1 pins on another layer)
	$(call expect_failure,lef_obstruction_missing,DATABASE=$(VIEW_DATABASE) LEF=$(VIEW_SELFTEST)/lef/obstruction_missing.lef $(CHECK_OPENROAD) scripts/check_view_lef.tcl,^FAIL  obstructions on)
	$(call expect_failure,lef_missing_file,DATABASE=$(VIEW_DATABASE) LEF=$(VIEW_SELFTEST)/lef/missing.lef $(CHECK_OPENROAD) scripts/check_view_lef.tcl,^FAIL  no abstract)
	$(call expect_pass,sdc_good,SDC=$(VIEWS)/$(DESIGN)_func.sdc NETLIST=$(VIEWS)/$(DESIGN).v $(VIEW_STA) scripts/check_view_sdc.tcl,^check_view_sdc: 0 failed)
	$(call expect_failure,sdc_port_unnamed,SDC=$(VIEW_SELFTEST)/sdc/port_unnamed.sdc NETLIST=$(VIEWS)/$(DESIGN).v $(VIEW_STA) scripts/check_view_sdc.tcl,^FAIL  1 of .* ports neither)
	$(call expect_failure,sdc_unknown_port,SDC=$(VIEW_SELFTEST)/sdc/unknown_port.sdc NETLIST=$(VIEWS)/$(DESIGN).v $(VIEW_STA) scripts/check_view_sdc.tcl,^FAIL  1 warnings)
	$(call expect_failure,sdc_sources_file,SDC=$(VIEW_SELFTEST)/sdc/sources_file.sdc NETLIST=$(VIEWS)/$(DESIGN).v $(VIEW_STA) scripts/check_view_sdc.tcl,^FAIL  .* reads 1 other files)
	$(call expect_pass,model_with_derates,SIDE=model RESULT_DIR=$(VIEW_SELFTEST)/grade MODEL=$(VIEWS)/$(DESIGN)_SS.lib $(VIEW_STA) scripts/check_view_model.tcl,^check_view_model: 0 failed)
	$(call expect_pass,underated_model_matches_underated_block,SIDE=model RESULT_DIR=$(VIEW_SELFTEST) MODEL=$(MODEL_UNDERATED) $(VIEW_STA) scripts/check_view_model.tcl,^check_view_model: 0 failed)
	$(call expect_failure,model_without_derates,SIDE=model RESULT_DIR=$(VIEW_SELFTEST)/grade MODEL=$(MODEL_UNDERATED) $(VIEW_STA) scripts/check_view_model.tcl,^FAIL .* setup)
	$(call expect_failure,model_setup_late,SIDE=model RESULT_DIR=$(VIEW_SELFTEST)/grade MODEL=$(VIEW_SELFTEST)/model/setup_late.lib $(VIEW_STA) scripts/check_view_model.tcl,^FAIL .* setup)
	$(call expect_failure,model_arc_unmeasurable,DATABASE=$(VIEW_DATABASE) SPEF=$(CHECK_SPEF) VIEW=derate CORNER=SS UNDERATED_MODEL=$(VIEW_SELFTEST)/model/hold_unmeasurable.lib DERATED_MODEL=$(VIEW_SELFTEST)/model/hold_unmeasurable_derated.lib $(VIEW_OPENROAD) flow/views.tcl,^FAIL  no hold path from m_desc_ready rise to clk_noc)
	@echo "views-selftest: every check passed and failed where expected"
