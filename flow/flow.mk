# LAYOUT SETTINGS
DESIGN ?= rob
BUILD_DIR ?= build/$(DESIGN)
LAYOUT_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
PLACE_DIR = $(BUILD_DIR)/place
CTS_DIR = $(BUILD_DIR)/cts
ROUTE_DIR = $(BUILD_DIR)/route
FINAL_DIR = $(BUILD_DIR)/final
PICTURE_DIR = $(BUILD_DIR)/picture
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export PLATFORM_DIR FUNC_SDC SHIFT_SDC

# A later revision may bring settings of its own (FLOW_SETTINGS) and take its
# pins from a released layout (PIN_DEF).
REVISION_INPUTS = $(FLOW_SETTINGS) $(PIN_DEF)
ifneq ($(FLOW_SETTINGS),)
export FLOW_SETTINGS
endif
# The checks read the same settings as the stages, the revision's last.
SETTINGS_FILES = flow/settings.tcl $(FLOW_SETTINGS)
SETTINGS_OPTIONS = $(addprefix --settings ,$(SETTINGS_FILES))
ifneq ($(PIN_DEF),)
export PIN_DEF
endif

STAGE_TIMER = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(@D)/runtime.txt

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(FUNC_SDC) tools/pnr.mk flow/stage.tcl \
	flow/settings.tcl flow/technology.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	flow/pins.tcl flow/pins_from_def.tcl flow/power_grid.tcl $(REVISION_INPUTS)
PLACE_INPUTS = $(FLOORPLAN_DIR)/$(DESIGN).def $(FUNC_SDC) tools/pnr.mk flow/stage.tcl \
	flow/settings.tcl flow/technology.tcl flow/place.tcl flow/pins.tcl \
	flow/spare_cells.tcl flow/scan_stitch.tcl $(REVISION_INPUTS)
TIMING_INPUTS = $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl tools/pnr.mk flow/stage.tcl \
	flow/settings.tcl flow/corners.tcl flow/reports.tcl $(REVISION_INPUTS)
CTS_INPUTS = $(PLACE_DIR)/$(DESIGN).def $(TIMING_INPUTS) flow/cts.tcl flow/scan_restitch.tcl
ROUTE_INPUTS = $(CTS_DIR)/$(DESIGN).def $(TIMING_INPUTS) flow/route.tcl
# A revision may repair setup and hold once more on its extracted routed
# wires (ROUTED_REPAIR=1), in a stage between routing and the final one.
ROUTED_REPAIR ?= 0
REPAIR_DIR = $(BUILD_DIR)/repair
FINAL_SOURCE_DIR = $(if $(filter 1,$(ROUTED_REPAIR)),$(REPAIR_DIR),$(ROUTE_DIR))
REPAIR_INPUTS = $(ROUTE_DIR)/$(DESIGN).def $(TIMING_INPUTS) flow/route_repair.tcl
FINAL_INPUTS = $(FINAL_SOURCE_DIR)/$(DESIGN).def $(TIMING_INPUTS) flow/finish.tcl
GDS_INPUTS = $(FINAL_DIR)/final.def flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(LEF_FILES) $(GDS_FILES)
PICTURE_INPUTS = $(FINAL_DIR)/final.def flow/picture.py $(LEF_FILES)

.PHONY: floorplan place cts route repair final gds picture check-layout check-layout-selftest \
	check-stage check-stage-selftest check-final-slack

floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def
place: $(PLACE_DIR)/$(DESIGN).def
cts: $(CTS_DIR)/$(DESIGN).def
route: $(ROUTE_DIR)/$(DESIGN).def
repair: $(REPAIR_DIR)/$(DESIGN).def
final: $(FINAL_DIR)/final.def
gds: $(FINAL_DIR)/final.gds
picture: $(PICTURE_DIR)/$(DESIGN).png

# INPUT DIGESTS
$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call update_digest,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call update_digest,$(PLACE_INPUTS),$(PNR_VERSION))

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call update_digest,$(CTS_INPUTS),$(PNR_VERSION))

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call update_digest,$(ROUTE_INPUTS),$(PNR_VERSION))

$(REPAIR_DIR)/inputs.sha256: $(REPAIR_INPUTS) FORCE
	$(call update_digest,$(REPAIR_INPUTS),$(PNR_VERSION))

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call update_digest,$(FINAL_INPUTS),$(PNR_VERSION))

$(FINAL_DIR)/gds_inputs.sha256: $(GDS_INPUTS) FORCE
	$(call update_digest,$(GDS_INPUTS),$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(PICTURE_DIR)/inputs.sha256: $(PICTURE_INPUTS) FORCE
	$(call update_digest,$(PICTURE_INPUTS),$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

# STAGES
$(FLOORPLAN_DIR)/$(DESIGN).def: $(FLOORPLAN_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(@D) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(FUNC_SDC) \
	$(STAGE_TIMER) $(call pnr_run,flow/floorplan.tcl,$(@D)/floorplan.log)
	@cat $(@D)/reports/floorplan.rpt

$(PLACE_DIR)/$(DESIGN).def: $(PLACE_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(@D) INPUT_DB=$(FLOORPLAN_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) \
	$(STAGE_TIMER) $(call pnr_run,flow/place.tcl,$(@D)/place.log)
	@cat $(@D)/reports/setup.rpt

$(PLACE_DIR)/$(DESIGN).v: $(PLACE_DIR)/$(DESIGN).def ;

$(CTS_DIR)/$(DESIGN).def: $(CTS_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(@D) INPUT_DB=$(PLACE_DIR)/$(DESIGN).odb \
	$(STAGE_TIMER) $(call pnr_run,flow/cts.tcl,$(@D)/cts.log)
	@cat $(@D)/reports/timing.rpt $(@D)/reports/cts.rpt

$(ROUTE_DIR)/$(DESIGN).def: $(ROUTE_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(@D) INPUT_DB=$(CTS_DIR)/$(DESIGN).odb \
	$(STAGE_TIMER) $(call pnr_run,flow/route.tcl,$(@D)/route.log)
	@cat $(@D)/reports/timing.rpt $(@D)/reports/route.rpt

$(REPAIR_DIR)/$(DESIGN).def: $(REPAIR_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTE_DIR)/$(DESIGN).odb \
	$(STAGE_TIMER) $(call pnr_run,flow/route_repair.tcl,$(@D)/repair.log)
	@cat $(@D)/reports/timing_before.rpt $(@D)/reports/timing.rpt $(@D)/reports/repair.rpt

$(FINAL_DIR)/final.def: $(FINAL_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(@D) INPUT_DB=$(FINAL_SOURCE_DIR)/$(DESIGN).odb \
	$(STAGE_TIMER) $(call pnr_run,flow/finish.tcl,$(@D)/finish.log)
	@cat $(@D)/reports/timing.rpt

$(FINAL_DIR)/final.v: $(FINAL_DIR)/final.def ;

# The register-file macro has no layout and stays a black box.
$(FINAL_DIR)/final.gds: $(FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) \
	  --black-box 'fakeregfile_.*' --output $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

$(PICTURE_DIR)/$(DESIGN).png: $(PICTURE_DIR)/inputs.sha256
	$(PYTHON_EXE) flow/picture.py --def $(FINAL_DIR)/final.def $(addprefix --lef ,$(LEF_FILES)) \
	  --output $@ > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }
	@cat $(@D)/picture.log

# LAYOUT CHECK
CHECK_LAYOUT = python3 scripts/check_layout.py $(SETTINGS_OPTIONS) \
	$(foreach lef,$(LEF_FILES),--lef $(lef))

check-layout: $(PLACE_DIR)/$(DESIGN).def
	$(CHECK_LAYOUT) --floorplan $(FLOORPLAN_DIR)/$(DESIGN).def --placed $<

# The check must reject the hand-made layout, and for the reasons planted in it.
check-layout-selftest:
	@mkdir -p $(BUILD_DIR)
	@if $(CHECK_LAYOUT) --floorplan tests/cases/layout_bad.def --placed tests/cases/layout_bad.def \
		> $(BUILD_DIR)/check_layout_selftest.log 2>&1; then \
		echo "check_layout.py passed a bad layout"; exit 1; fi
	@for miss in utilization aspect halo edge orientation chain domain layer; do \
		grep -q "FAIL.*$$miss" $(BUILD_DIR)/check_layout_selftest.log || \
		{ echo "check_layout.py missed the planted $$miss fault"; exit 1; }; done
	@echo "check_layout.py rejects tests/cases/layout_bad.def as expected"

# ROUTED NETLIST CHECKS
# $(call netlist_checks,MAKE,NETLIST): a revision's routed netlist, then its
# scan shift, reset X check and proof, each in that revision's own make.
define netlist_checks
$(1) $(2)
$(1) scan-shift NETLIST=$(2)
$(1) xcheck NETLIST=$(2)
$(1) equiv NETLIST=$(2)
endef

# ROUTED STAGE CHECKS
STAGE_LOGS = $(FLOORPLAN_DIR)/floorplan.log $(PLACE_DIR)/place.log $(CTS_DIR)/cts.log \
	$(ROUTE_DIR)/route.log $(if $(filter 1,$(ROUTED_REPAIR)),$(REPAIR_DIR)/repair.log) $(FINAL_DIR)/finish.log
CHECK_STAGE = python3 scripts/check_stage.py --messages tools/stage_messages.txt

# Every stage that runs the detailed router has its count judged: the
# routing stage, and the repair stage whose wires the final stage takes.
ROUTER_REPORTS = flow_route_drc=$(ROUTE_DIR)/reports/route.rpt \
	$(if $(filter 1,$(ROUTED_REPAIR)),flow_repair_drc=$(REPAIR_DIR)/reports/repair.rpt)

check-stage: $(FINAL_DIR)/final.def
	$(CHECK_STAGE) --checks $(FINAL_DIR)/reports/checks.rpt $(addprefix --route ,$(ROUTER_REPORTS)) \
	  $(addprefix --log ,$(STAGE_LOGS))

# The hand-made reports hold one fault of every kind, and each must fail.
# A second pass lists both router counts as pending, one with the wrong
# figure (still a failure) and one with the report's (open).
STAGE_BAD = tests/cases/stage_bad
STAGE_BAD_ARGS = --checks $(STAGE_BAD)/checks.rpt --route flow_route_drc=$(STAGE_BAD)/route.rpt \
	--route flow_repair_drc=$(STAGE_BAD)/repair.rpt --log $(STAGE_BAD)/stage.log

check-stage-selftest:
	@mkdir -p $(BUILD_DIR)
	@if $(CHECK_STAGE) $(STAGE_BAD_ARGS) --pending /dev/null > $(BUILD_DIR)/check_stage_selftest.log 2>&1; then \
		echo "check_stage.py passed the bad reports"; exit 1; fi
	@for miss in "timing setup func" "unrouted nets" "unconnected supply pins" "misplaced macros" \
		flow_route_drc flow_repair_drc constraints; do \
		grep -q "^FAIL $$miss:" $(BUILD_DIR)/check_stage_selftest.log || \
		{ echo "check_stage.py missed the planted $$miss fault"; exit 1; }; done
	@if $(CHECK_STAGE) $(STAGE_BAD_ARGS) --pending $(STAGE_BAD)/pending > $(BUILD_DIR)/check_stage_selftest_pending.log 2>&1; then \
		echo "check_stage.py passed the bad reports with their pending rows"; exit 1; fi
	@grep -q "^FAIL flow_route_drc:" $(BUILD_DIR)/check_stage_selftest_pending.log || \
		{ echo "check_stage.py took a pending row with another figure"; exit 1; }
	@grep -q "^OPEN flow_repair_drc:" $(BUILD_DIR)/check_stage_selftest_pending.log || \
		{ echo "check_stage.py did not take a pending row with the report's figure"; exit 1; }
	@echo "check_stage.py rejects $(STAGE_BAD) as expected"

check-final-slack: $(FINAL_DIR)/final.def
	python3 scripts/check_slack.py --stage final --setup $(FINAL_DIR)/reports/setup.rpt \
	  --hold $(FINAL_DIR)/reports/hold.rpt

# DROP BY LAYER
# A design aid for the grid: the worst static drop of each net as drawn and
# with each layer group made ideal, from the instance power of a sign-off run
# and the feed points of signoff/rob.toml. Seven sessions a net, four at once.
IR_POWER ?= $(SIGNOFF_OUT)/$(DESIGN)/power/instances.tsv
IR_DIR = $(BUILD_DIR)/ir_layers
IR_GROUPS = none rails rail_stacks m4 m5 strap_stacks m8_m9

ir-layers: $(FINAL_DIR)/final.def
	@test -s $(IR_POWER) || { echo "no instance power in $(IR_POWER): give IR_POWER"; exit 1; }
	@mkdir -p $(IR_DIR)
	python3 -c 'import sys, tomllib; [open(f"$(IR_DIR)/{net}.src", "w").write("".join(f"{l} {x} {y}\n" for l, x, y in points)) for net, points in tomllib.load(open("signoff/$(DESIGN).toml", "rb"))["power"]["sources"].items()]'
	printf '%s\n' $(foreach net,VDD VSS,$(foreach group,$(IR_GROUPS),$(net):$(group))) | \
	  xargs -P 4 -I{} sh -c 'net=$${1%%:*}; group=$${1#*:}; \
	    IR_DEF=$(FINAL_DIR)/final.def IR_LEFS="$(LEF_FILES)" IR_NET=$$net IR_GROUP=$$group \
	    IR_POWER=$(IR_POWER) IR_SOURCES=$(IR_DIR)/$$net.src IR_OUT=$(IR_DIR)/$${net}_$$group \
	    openroad -no_splash -no_init -threads 1 -exit flow/ir_layers.tcl > $(IR_DIR)/$${net}_$$group.log 2>&1 \
	    || { echo "ir_layers.tcl failed for $$net $$group, see $(IR_DIR)/$${net}_$$group.log"; exit 255; }' _ {}
	@for net in VDD VSS; do \
	  base=$$(awk '/Worstcase IR drop/ {print $$4 * 1000}' $(IR_DIR)/$${net}_none.log); \
	  test -n "$$base" || { echo "no drop in $(IR_DIR)/$${net}_none.log"; exit 1; }; \
	  printf '%s worst %.2f mV; fall with the group made ideal:' $$net $$base; \
	  for group in $(wordlist 2,99,$(IR_GROUPS)); do \
	    drop=$$(awk '/Worstcase IR drop/ {print $$4 * 1000}' $(IR_DIR)/$${net}_$$group.log); \
	    test -n "$$drop" || { echo; echo "no drop in $(IR_DIR)/$${net}_$$group.log"; exit 1; }; \
	    printf ' %s %.1f' $$group $$(echo "$$base - $$drop" | bc -l); \
	  done; echo; \
	done

.PHONY: ir-layers

# PATH CLASSES
# The worst path of each class of the plan at SS in the functional mode, on
# the placed database with ideal clocks or on a later one with its tree
# (PATH_CLASS_STAGE=cts or route). A design aid for trials.
PATH_CLASS_STAGE ?= place
PATH_CLASS_DIR = $(BUILD_DIR)/path_classes/$(PATH_CLASS_STAGE)

path-classes:
	@mkdir -p $(PATH_CLASS_DIR)
	STAGE_DIR=$(PATH_CLASS_DIR) INPUT_DB=$(BUILD_DIR)/$(PATH_CLASS_STAGE)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) \
	$(if $(filter-out place,$(PATH_CLASS_STAGE)),CLOCK_TREE_BUILT=1) \
	$(call pnr_run,flow/path_classes.tcl,$(PATH_CLASS_DIR)/path_classes.log)
	@cat $(PATH_CLASS_DIR)/reports/path_classes.rpt

.PHONY: path-classes
