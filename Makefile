DESIGN := range_partitioner
DESIGN_JSON ?= design.json
export DESIGN_JSON
BUILD ?= build/$(DESIGN)
export BUILD_DIR = $(BUILD)

RTL := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
SETUP := flow/setup.tcl $(DESIGN_JSON)
SDC := constraints/func.sdc constraints/shift.sdc constraints/grade.tcl /opt/signoff/sdc.tcl

YOSYS := yosys
OPENROAD := openroad -no_init -exit
TIME := /usr/bin/time -f '%e s %M kB'

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route final gds eco patch patch2 patch3 signoff ci-flow clean-flow FORCE

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
patch: $(BUILD)/patch/$(DESIGN).odb
patch2: $(BUILD)/patch2/$(DESIGN).odb
patch3: $(BUILD)/patch3/$(DESIGN).odb

# the final stage streams the GDS beside its database
gds: $(BUILD)/final/$(DESIGN).odb

# Each stage depends on a stamp of its inputs' content, which flow/stamp.sh rewrites only when that content
# changes, so a fresh checkout with new file dates rebuilds nothing.
$(BUILD)/synth/inputs.sha256: FORCE
	@flow/stamp.sh $@ flow/synth.tcl $(SETUP) $(RTL)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(TIME) -o $(BUILD)/synth/time.txt $(YOSYS) -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)

# stage, its extra inputs, previous stage's database
define openroad_stage
$(BUILD)/$(1)/inputs.sha256: $(3) FORCE
	@flow/stamp.sh $$@ flow/$(1).tcl $(SETUP) $(2) $(3)

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	$(TIME) -o $(BUILD)/$(1)/time.txt $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(1).log; exit 1)
endef

$(eval $(call openroad_stage,floorplan,,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call openroad_stage,pdn,,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call openroad_stage,place,$(SDC) flow/layout_image.py flow/mirror.tcl,$(BUILD)/pdn/$(DESIGN).odb))
$(eval $(call openroad_stage,cts,$(SDC) flow/mirror.tcl,$(BUILD)/place/$(DESIGN).odb))
$(eval $(call openroad_stage,route,$(SDC) flow/route_layers.tcl,$(BUILD)/cts/$(DESIGN).odb))
$(eval $(call openroad_stage,eco,$(SDC) flow/route_layers.tcl scripts/extract_parasitics.tcl scripts/timing_session.tcl,$(BUILD)/route/$(DESIGN).odb))
$(eval $(call openroad_stage,patch,$(SDC) flow/route_layers.tcl scripts/extract_parasitics.tcl scripts/timing_session.tcl,$(BUILD)/eco/$(DESIGN).odb))
$(eval $(call openroad_stage,patch2,$(SDC) flow/patch.tcl flow/route_layers.tcl scripts/extract_parasitics.tcl scripts/timing_session.tcl,$(BUILD)/patch/$(DESIGN).odb))
$(eval $(call openroad_stage,patch3,$(SDC) flow/patch.tcl flow/route_layers.tcl scripts/extract_parasitics.tcl scripts/timing_session.tcl,$(BUILD)/patch2/$(DESIGN).odb))
$(eval $(call openroad_stage,final,$(SDC),$(BUILD)/patch3/$(DESIGN).odb))

# CI: the flow through placement, failing on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply
ci-flow: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	@status=0; \
	$(OPENROAD) flow/check_layout.tcl > $(BUILD)/check/layout.log 2>&1 || status=1; \
	for mode in func shift; do \
	    MODE=$$mode $(OPENROAD) flow/check_constraints.tcl > $(BUILD)/check/$$mode.log 2>&1 || status=1; \
	done; \
	grep -hE '^(CHECK FAIL|Error)' $(BUILD)/check/*.log; \
	echo "$$(cat $(BUILD)/check/*.log | grep -c '^CHECK PASS') passed, $$(cat $(BUILD)/check/*.log | grep -c '^CHECK FAIL') failed"; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Sign-off: the whole flow, the sign-off command and the project's own checks. Both run, every own check runs
# even when one fails (-k), and any failure fails the target. The processor and the tool versions are written
# beside the build for the run record.
SIGNOFF_OUT := build/signoff/full

signoff: $(BUILD)/final/$(DESIGN).odb
	@scripts/machine.sh > $(BUILD)/machine.txt
	@status=0; \
	signoff run -j 8 signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

include flow/checks.mk
include flow/ci.mk
include flow/views.mk
