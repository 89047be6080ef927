DESIGN ?= range_partitioner
BUILD ?= build/$(DESIGN)
CHECKS := build/checks

CHECK_OPENROAD := openroad -no_init -exit -threads 3
CHECK_IVERILOG := iverilog -g2012
CHECK_ODB := $(BUILD)/final/$(DESIGN).odb
CHECK_NETLIST := $(BUILD)/final/$(DESIGN).v
CHECK_SYNTH := $(BUILD)/synth/$(DESIGN).v
CHECK_SPEF := $(CHECKS)/parasitics/$(DESIGN).spef
CHECK_SDC := constraints/func.sdc constraints/shift.sdc constraints/grade.tcl /opt/signoff/sdc.tcl
CHECK_SESSION := flow/setup.tcl scripts/timing_session.tcl
CHECK_RTL = $(shell jq -r '.files[]' design.json)
CHECK_MACROS := $(wildcard models/fake*.sv)
GRADE_DIR := $(BUILD)/grade

.DELETE_ON_ERROR:
.PHONY: own-checks check-vt check-clock-slew check-macro-checks check-clock-layers clock-layer-pieces clock-picture grade-report xcheck \
    xcheck-rtl xcheck-netlist scan-shift check-selftest hold-buffers integration-figures

own-checks: check-vt check-clock-slew check-macro-checks check-clock-layers clock-layer-pieces grade-report xcheck-rtl xcheck-netlist \
    scan-shift

# Run an OpenROAD script with its log in the second argument, then show the script's own lines and the errors.
check_openroad = $(CHECK_OPENROAD) $(1) > $(2) 2>&1; status=$$?; \
    grep -vE '^\[(INFO|WARNING) |^(OpenROAD|Features|This program|Components) ' $(2); exit $$status

# Compile with Icarus, leaving out its notes on the kit models' timing paths, which it does not simulate.
check_iverilog = $(CHECK_IVERILOG) $(1) > $(2) 2>&1; status=$$?; grep -v 'sorry: ifnone' $(2); exit $$status

check-vt: $(CHECK_ODB) scripts/check_vt_share.tcl
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_ODB) $(call check_openroad,scripts/check_vt_share.tcl,$(CHECKS)/vt_share.log)

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
$(CHECK_SPEF): $(CHECK_ODB) scripts/extract_parasitics.tcl $(CHECK_SESSION)
	@mkdir -p $(CHECKS)/parasitics
	@DATABASE=$(CHECK_ODB) SPEF_OUT=$@ $(call check_openroad,scripts/extract_parasitics.tcl,$(CHECKS)/parasitics/extract.log)

# clock slew at each mode and corner
CLOCK_SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,clock-slew-$(mode)-$(corner)))
.PHONY: $(CLOCK_SLEW_RUNS)
check-clock-slew: $(CLOCK_SLEW_RUNS)

$(CLOCK_SLEW_RUNS): clock-slew-%: $(CHECK_ODB) $(CHECK_SPEF) $(CHECK_SDC) $(CHECK_SESSION) scripts/check_clock_slew.tcl
	@mkdir -p $(CHECKS)/clock_slew
	@DATABASE=$(CHECK_ODB) SPEF=$(CHECK_SPEF) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    $(call check_openroad,scripts/check_clock_slew.tcl,$(CHECKS)/clock_slew/$*.log)

# setup and hold times at the macros' inputs, read back from the timer at SS and FF in each mode
MACRO_CHECK_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,macro-checks-$(mode)-$(corner)))
.PHONY: $(MACRO_CHECK_RUNS)
check-macro-checks: $(MACRO_CHECK_RUNS)

$(MACRO_CHECK_RUNS): macro-checks-%: $(CHECK_ODB) $(CHECK_SPEF) $(CHECK_SDC) $(CHECK_SESSION) scripts/check_macro_checks.tcl
	@mkdir -p $(CHECKS)/macro_checks
	@DATABASE=$(CHECK_ODB) SPEF=$(CHECK_SPEF) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    $(call check_openroad,scripts/check_macro_checks.tcl,$(CHECKS)/macro_checks/$*.log)

# The figure and the net names are written even when the check fails, because the grade report and the picture
# show them either way.
$(CHECKS)/clock_layers.txt: $(CHECK_ODB) $(CHECK_SDC) $(CHECK_SESSION) scripts/check_clock_layers.tcl
	@mkdir -p $(CHECKS)
	@rm -f $@ $(CHECKS)/clock_nets_above_leaves.txt
	-@DATABASE=$(CHECK_ODB) RESULT=$@ NETS_RESULT=$(CHECKS)/clock_nets_above_leaves.txt \
	    $(call check_openroad,scripts/check_clock_layers.tcl,$(CHECKS)/clock_layers.log)

check-clock-layers: $(CHECKS)/clock_layers.txt
	@grep -q '^pass ' $(CHECKS)/clock_layers.log || (grep -E '^FAIL' $(CHECKS)/clock_layers.log; exit 1)
	@grep -E '^pass ' $(CHECKS)/clock_layers.log

# Where the counted clock wire below M6 lies, piece by piece and by class: a report beside the check, which
# fails unless its pieces add up to the check's total.
$(CHECKS)/clock_layer_pieces.txt: $(CHECKS)/clock_layers.txt $(CHECK_ODB) flow/setup.tcl scripts/clock_layer_pieces.tcl
	@DATABASE=$(CHECK_ODB) NETS_RESULT=$(CHECKS)/clock_nets_above_leaves.txt LAYERS_RESULT=$< PIECES_RESULT=$@ \
	    $(call check_openroad,scripts/clock_layer_pieces.tcl,$(CHECKS)/clock_layer_pieces.log)

clock-layer-pieces: $(CHECKS)/clock_layer_pieces.txt

# Picture of the clock nets above the leaves by routing layer. The committed doc/images/clock_nets.png is a copy.
CHECK_DEF := $(BUILD)/final/$(DESIGN).def
CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(shell jq -r '.macros[]' design.json),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

$(CHECKS)/clock_nets.png: $(CHECKS)/clock_layers.txt $(CHECK_DEF) scripts/clock_net_image.py
	$(PYTHON_EXE) scripts/clock_net_image.py --def $(CHECK_DEF) --nets $(CHECKS)/clock_nets_above_leaves.txt \
	    --lefs $(CHECK_LEFS) --png $@

clock-picture: $(CHECKS)/clock_nets.png

# grade report: each mode at SS (setup and hold) and FF (hold), with and without the aging derate, and at TT with
# it for the transition
GRADE_SESSIONS := SS_aging1 SS_aging0 FF_aging1 FF_aging0 TT_aging1
GRADE_RESULTS := $(foreach mode,func shift,$(foreach session,$(GRADE_SESSIONS),$(GRADE_DIR)/$(mode)_$(session).txt))

$(GRADE_DIR)/%.txt: $(CHECK_ODB) $(CHECK_SPEF) $(CHECK_SDC) $(CHECK_SESSION) scripts/grade_timing.tcl
	@mkdir -p $(GRADE_DIR)
	@DATABASE=$(CHECK_ODB) SPEF=$(CHECK_SPEF) GRADE_DIR=$(GRADE_DIR) MODE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(word 2,$(subst _, ,$*)) GRADE_AGING=$(subst aging,,$(word 3,$(subst _, ,$*))) \
	    $(call check_openroad,scripts/grade_timing.tcl,$(GRADE_DIR)/$*.log)

grade-report: $(GRADE_RESULTS) $(CHECKS)/clock_layers.txt $(CHECKS)/clock_nets.png scripts/grade_report.tcl
	GRADE_DIR=$(GRADE_DIR) LAYERS_RESULT=$(CHECKS)/clock_layers.txt tclsh scripts/grade_report.tcl

# Run-time cell models for Icarus: the kit's RVT models, copied for each threshold voltage by suffix, with 10 ps
# on every flop and latch output so that a zero-delay clock tree cannot race the data.
CHECK_CELL_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(CHECKS)/cells/models.f: $(CHECK_CELL_SOURCES)
	@test -n "$(CHECK_CELL_SOURCES)" || (echo "no ASAP7 cell models under FLOW_HOME"; exit 1)
	@rm -rf $(CHECKS)/cells
	@mkdir -p $(CHECKS)/cells
	@for vt in R L SL; do \
	    for source in $(CHECK_CELL_SOURCES); do \
	        model=$(CHECKS)/cells/$$(basename $$source .v)_$$vt.v; \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/\bbuf (\(QN\?\), /buf #0.01 (\1, /' $$source > $$model; \
	        echo $$model >> $@.new; \
	    done; \
	done
	@mv $@.new $@

# four-state check on the RTL and on the synthesized netlist
xcheck: xcheck-rtl $(if $(wildcard $(CHECK_SYNTH)),xcheck-netlist)
	@$(if $(wildcard $(CHECK_SYNTH)),true,echo "note  no synthesized netlist yet, run on the RTL only")

xcheck-rtl: tests/xcheck/xcheck_tb.sv design.json
	@mkdir -p $(CHECKS)/xcheck
	$(CHECK_IVERILOG) -o $(CHECKS)/xcheck/rtl.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv $(CHECK_RTL) $(CHECK_MACROS) models/cells/*.sv
	vvp -n $(CHECKS)/xcheck/rtl.vvp | tee $(CHECKS)/xcheck/rtl.log
	@grep -q '^XCHECK PASS' $(CHECKS)/xcheck/rtl.log

xcheck-netlist: tests/xcheck/xcheck_tb.sv $(CHECK_SYNTH) $(CHECKS)/cells/models.f
	@mkdir -p $(CHECKS)/xcheck
	@$(call check_iverilog,-o $(CHECKS)/xcheck/netlist.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv $(CHECK_SYNTH) \
	    $(CHECK_MACROS) -f $(CHECKS)/cells/models.f,$(CHECKS)/xcheck/netlist_compile.log)
	vvp -n $(CHECKS)/xcheck/netlist.vvp | tee $(CHECKS)/xcheck/netlist.log
	@grep -q '^XCHECK PASS' $(CHECKS)/xcheck/netlist.log

# scan shift through every chain of the final netlist; the chains are traced from the netlist itself
scan-shift: $(CHECK_ODB) $(CHECKS)/cells/models.f scripts/scan_shift.tcl tests/scan_shift/scan_shift_tb.sv
	@test -f $(CHECK_NETLIST) || (echo "FAIL  no final netlist $(CHECK_NETLIST)"; exit 1)
	@mkdir -p $(CHECKS)/scan
	@NETLIST=$(CHECK_NETLIST) SCAN_DIR=$(CHECKS)/scan $(call check_openroad,scripts/scan_shift.tcl,$(CHECKS)/scan/trace.log)
	@$(call check_iverilog,-o $(CHECKS)/scan/shift.vvp -s scan_shift_tb -I $(CHECKS)/scan tests/scan_shift/scan_shift_tb.sv \
	    $(CHECK_NETLIST) $(CHECK_MACROS) -f $(CHECKS)/cells/models.f,$(CHECKS)/scan/compile.log)
	vvp -n $(CHECKS)/scan/shift.vvp | tee $(CHECKS)/scan/shift.log
	@grep -q '^SCAN PASS' $(CHECKS)/scan/shift.log

# Hold buffers by the path that each serves, at FF, with the count in the 20 um next to the west edge. A report
# for the run records, so it is not among the own checks.
hold-buffers: $(CHECK_ODB) $(CHECK_SPEF) $(CHECK_SDC) $(CHECK_SESSION) scripts/hold_buffers.tcl
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_ODB) SPEF=$(CHECK_SPEF) MODE=func CORNER=FF \
	    $(call check_openroad,scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers.log)

# Figures of the integration notes: pins, clock port nets, insertion delay and port registers of the functional
# mode. Each corner is timed in a session of its own, since the latencies of corners loaded together mix. A report
# for the notes, so it is not among the own checks.
INTEGRATION_RESULTS := $(foreach corner,SS TT FF,$(CHECKS)/integration/figures_$(corner).txt)

$(CHECKS)/integration/figures_%.txt: $(CHECK_ODB) $(CHECK_SPEF) $(CHECK_SDC) $(CHECK_SESSION) scripts/integration_figures.tcl
	@mkdir -p $(CHECKS)/integration
	@DATABASE=$(CHECK_ODB) SPEF=$(CHECK_SPEF) MODE=func CORNER=$* RESULT=$@ \
	    $(call check_openroad,scripts/integration_figures.tcl,$(CHECKS)/integration/$*.log)

$(CHECKS)/integration_figures.txt: $(INTEGRATION_RESULTS)
	@for result in $^; do cat $$result; echo; done > $@

integration-figures: $(CHECKS)/integration_figures.txt
	@echo "integration figures of $(CHECK_ODB) written to $<"

# Each check against inputs in tests/cases that it must pass or fail. An expected failure counts only with the
# check's own message, so a crash is never taken for it.
SELFTEST := $(CHECKS)/selftest

define expect_failure
	@echo "expect failure: $(1)"
	@! ( $(2) ) > $(SELFTEST)/$(1).log 2>&1 || (echo "  passed, but should have failed"; exit 1)
	@grep -E '$(3)' $(SELFTEST)/$(1).log || (echo "  failed without '$(3)', see $(SELFTEST)/$(1).log"; exit 1)
endef

define expect_pass
	@echo "expect pass: $(1)"
	@( $(2) ) > $(SELFTEST)/$(1).log 2>&1 || (tail -20 $(SELFTEST)/$(1).log; exit 1)
	@grep -E '$(3)' $(SELFTEST)/$(1).log
endef

$(SELFTEST)/upper/clock_case.odb: tests/cases/clock_tree_case.tcl tests/cases/clock_tree_case.sdc
	@mkdir -p $(SELFTEST)
	CASE_DIR=$(SELFTEST)/upper CASE_TREE=1 CASE_CLOCK_LAYERS=M6-M7 $(CHECK_OPENROAD) tests/cases/clock_tree_case.tcl > $(SELFTEST)/upper.log 2>&1

$(SELFTEST)/lower/clock_case.odb: tests/cases/clock_tree_case.tcl tests/cases/clock_tree_case.sdc
	@mkdir -p $(SELFTEST)
	CASE_DIR=$(SELFTEST)/lower CASE_TREE=0 CASE_CLOCK_LAYERS=M2-M3 $(CHECK_OPENROAD) tests/cases/clock_tree_case.tcl > $(SELFTEST)/lower.log 2>&1

$(SELFTEST)/bare/clock_case.odb: tests/cases/clock_tree_case.tcl tests/cases/clock_tree_case.sdc
	@mkdir -p $(SELFTEST)
	CASE_DIR=$(SELFTEST)/bare CASE_TREE=0 CASE_GATE=0 $(CHECK_OPENROAD) tests/cases/clock_tree_case.tcl > $(SELFTEST)/bare.log 2>&1

$(SELFTEST)/macro/macro_case.odb: tests/cases/macro_check_case.tcl
	@mkdir -p $(SELFTEST)
	CASE_DIR=$(SELFTEST)/macro $(CHECK_OPENROAD) tests/cases/macro_check_case.tcl > $(SELFTEST)/macro.log 2>&1

$(SELFTEST)/vt/vt_case.odb: tests/cases/vt_case.tcl tests/cases/vt_slvt_heavy.v
	@mkdir -p $(SELFTEST)
	CASE_DIR=$(SELFTEST)/vt $(CHECK_OPENROAD) tests/cases/vt_case.tcl > $(SELFTEST)/vt.log 2>&1

CASE_SESSION = SDC=tests/cases/clock_tree_case.sdc SCRATCH_DIR=$(SELFTEST)/$(1) DATABASE=$(SELFTEST)/$(1)/clock_case.odb

# The case has one SDC, which stands for both modes of the grade report.
CASE_GRADE_RESULTS := $(foreach mode,func shift,$(foreach session,$(GRADE_SESSIONS),$(SELFTEST)/grade/$(mode)_$(session).txt))

$(SELFTEST)/grade/%.txt: $(SELFTEST)/upper/clock_case.odb $(CHECK_SESSION) scripts/grade_timing.tcl
	@mkdir -p $(SELFTEST)/grade
	@$(call CASE_SESSION,upper) GRADE_DIR=$(SELFTEST)/grade MODE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(word 2,$(subst _, ,$*)) GRADE_AGING=$(subst aging,,$(word 3,$(subst _, ,$*))) \
	    $(call check_openroad,scripts/grade_timing.tcl,$(SELFTEST)/grade/$*.log)

check-selftest: $(SELFTEST)/upper/clock_case.odb $(SELFTEST)/lower/clock_case.odb $(SELFTEST)/bare/clock_case.odb \
    $(SELFTEST)/vt/vt_case.odb $(SELFTEST)/macro/macro_case.odb $(CHECKS)/cells/models.f $(CASE_GRADE_RESULTS)
	@mkdir -p $(SELFTEST)/grade_missing $(SELFTEST)/grade_no_hold
	@cp $(CASE_GRADE_RESULTS) $(SELFTEST)/grade_no_hold/
	@cp tests/cases/grade_result_no_hold.txt $(SELFTEST)/grade_no_hold/func_SS_aging1.txt
	$(call expect_pass,vt_share_clock_case,DATABASE=$(SELFTEST)/upper/clock_case.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl,^pass)
	$(call expect_failure,vt_share_slvt_heavy,DATABASE=$(SELFTEST)/vt/vt_case.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl,^FAIL  SLVT share)
	$(call expect_failure,vt_share_missing_database,DATABASE=$(SELFTEST)/missing.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl,ORD-0007)
	$(call expect_pass,clock_slew_tree,$(call CASE_SESSION,upper) CORNER=SS $(CHECK_OPENROAD) scripts/check_clock_slew.tcl,^pass)
	$(call expect_failure,clock_slew_no_tree,$(call CASE_SESSION,lower) CORNER=SS $(CHECK_OPENROAD) scripts/check_clock_slew.tcl,clock pins over 70)
	$(call expect_failure,clock_slew_unrouted,SDC=tests/cases/clock_tree_case.sdc SCRATCH_DIR=$(SELFTEST)/vt DATABASE=$(SELFTEST)/vt/vt_case.odb $(CHECK_OPENROAD) scripts/check_clock_slew.tcl,no routed net)
	$(call expect_pass,macro_checks_SS,DATABASE=$(SELFTEST)/macro/macro_case.odb SDC=tests/cases/macro_check_case.sdc SPEF=none SCRATCH_DIR=$(SELFTEST)/macro CORNER=SS $(CHECK_OPENROAD) scripts/check_macro_checks.tcl,^pass)
	$(call expect_pass,macro_checks_FF,DATABASE=$(SELFTEST)/macro/macro_case.odb SDC=tests/cases/macro_check_case.sdc SPEF=none SCRATCH_DIR=$(SELFTEST)/macro CORNER=FF $(CHECK_OPENROAD) scripts/check_macro_checks.tcl,^pass)
	$(call expect_failure,macro_checks_underated,DATABASE=$(SELFTEST)/macro/macro_case.odb SDC=tests/cases/macro_check_underated.sdc SPEF=none SCRATCH_DIR=$(SELFTEST)/macro CORNER=SS $(CHECK_OPENROAD) scripts/check_macro_checks.tcl,^FAIL  func SS: setup time 50.00 ps)
	$(call expect_failure,macro_checks_no_macro,DATABASE=$(SELFTEST)/vt/vt_case.odb SDC=tests/cases/clock_tree_case.sdc SPEF=none SCRATCH_DIR=$(SELFTEST)/vt CORNER=SS $(CHECK_OPENROAD) scripts/check_macro_checks.tcl,^FAIL  func SS: no macro)
	$(call expect_pass,clock_layers_upper,$(call CASE_SESSION,upper) $(CHECK_OPENROAD) scripts/check_clock_layers.tcl,^pass)
	$(call expect_failure,clock_layers_lower,$(call CASE_SESSION,lower) $(CHECK_OPENROAD) scripts/check_clock_layers.tcl,lies below M6)
	$(call expect_pass,clock_pieces_lower,DATABASE=$(SELFTEST)/lower/clock_case.odb NETS_RESULT=$(SELFTEST)/lower/clock_nets_above_leaves.txt LAYERS_RESULT=$(SELFTEST)/lower/clock_layers.txt PIECES_RESULT=$(SELFTEST)/lower/clock_layer_pieces.txt $(CHECK_OPENROAD) scripts/clock_layer_pieces.tcl,^pieces written)
	$(call expect_failure,clock_pieces_wrong_total,DATABASE=$(SELFTEST)/lower/clock_case.odb NETS_RESULT=$(SELFTEST)/lower/clock_nets_above_leaves.txt LAYERS_RESULT=tests/cases/clock_layers_wrong_total.txt PIECES_RESULT=$(SELFTEST)/lower/clock_layer_pieces_wrong.txt $(CHECK_OPENROAD) scripts/clock_layer_pieces.tcl,^FAIL  the pieces add up)
	$(call expect_failure,clock_layers_bare,$(call CASE_SESSION,bare) $(CHECK_OPENROAD) scripts/check_clock_layers.tcl,^FAIL  no clock net above the leaves)
	$(call expect_pass,clock_picture_upper,$(PYTHON_EXE) scripts/clock_net_image.py --def $(SELFTEST)/upper/clock_case.def --nets $(SELFTEST)/upper/clock_nets_above_leaves.txt --lefs $(CHECK_LEFS) --png $(SELFTEST)/upper/clock_nets.png,drawn to)
	$(call expect_failure,clock_picture_bare,$(PYTHON_EXE) scripts/clock_net_image.py --def $(SELFTEST)/bare/clock_case.def --nets $(SELFTEST)/bare/clock_nets_above_leaves.txt --lefs $(CHECK_LEFS) --png $(SELFTEST)/bare/clock_nets.png,^FAIL  no clock net above the leaves)
	$(call expect_failure,clock_picture_nets_without_wire,$(PYTHON_EXE) scripts/clock_net_image.py --def $(SELFTEST)/bare/clock_case.def --nets $(SELFTEST)/upper/clock_nets_above_leaves.txt --lefs $(CHECK_LEFS) --png $(SELFTEST)/bare/clock_nets.png,^FAIL  .*wire in)
	$(call expect_pass,grade_report_case,GRADE_DIR=$(SELFTEST)/grade LAYERS_RESULT=$(SELFTEST)/upper/clock_layers.txt tclsh scripts/grade_report.tcl,^grade report written)
	$(call expect_failure,grade_report_missing_input,GRADE_DIR=$(SELFTEST)/grade_missing LAYERS_RESULT=$(SELFTEST)/upper/clock_layers.txt tclsh scripts/grade_report.tcl,^FAIL  missing input)
	$(call expect_failure,grade_report_no_hold_at_SS,GRADE_DIR=$(SELFTEST)/grade_no_hold LAYERS_RESULT=$(SELFTEST)/upper/clock_layers.txt tclsh scripts/grade_report.tcl,func_SS_aging1.txt has no hold)
	$(call expect_failure,xcheck_unreset_valid,$(CHECK_IVERILOG) -o $(SELFTEST)/xcheck.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv tests/cases/xcheck_unreset_valid.sv && vvp -n $(SELFTEST)/xcheck.vvp,^XCHECK FAIL)
	$(call expect_pass,scan_trace_good,NETLIST=tests/cases/scan_chains_good.v SCAN_DIR=$(SELFTEST)/scan NOC_CHAINS=1 $(CHECK_OPENROAD) scripts/scan_shift.tcl,chains traced)
	$(call expect_pass,scan_shift_good,$(CHECK_IVERILOG) -o $(SELFTEST)/scan_good.vvp -s scan_shift_tb -I $(SELFTEST)/scan tests/scan_shift/scan_shift_tb.sv tests/cases/scan_chains_good.v -f $(CHECKS)/cells/models.f && vvp -n $(SELFTEST)/scan_good.vvp,^SCAN PASS)
	$(call expect_failure,scan_shift_enable_tied,$(CHECK_IVERILOG) -o $(SELFTEST)/scan_tied.vvp -s scan_shift_tb -I $(SELFTEST)/scan tests/scan_shift/scan_shift_tb.sv tests/cases/scan_chains_enable_tied.v -f $(CHECKS)/cells/models.f && vvp -n $(SELFTEST)/scan_tied.vvp,^SCAN FAIL)
	$(call expect_failure,scan_trace_wrong_clock,NETLIST=tests/cases/scan_chains_good.v SCAN_DIR=$(SELFTEST)/scan_wrong NOC_CHAINS=0 $(CHECK_OPENROAD) scripts/scan_shift.tcl,^FAIL  chain 0 is clocked)
	$(call expect_failure,hold_buffers_none,$(call CASE_SESSION,upper) CORNER=FF $(CHECK_OPENROAD) scripts/hold_buffers.tcl,^FAIL  no hold buffers)
	@echo "check-selftest: every check passed and failed where expected"
