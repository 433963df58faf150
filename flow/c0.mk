# DERIVATIVE C0
# C0 is A1's function, built from the patched RTL as ordinary logic, at A0's
# period and under A0's constraints, laid out again in a smaller outline of
# its own (flow/settings_c0.tcl). Its pins keep A0's edges, layers and order,
# spread over the shorter edges. Its stages are the rules of A0, run in a
# make of their own with C0's inputs and folder.
C0_BUILD = build/rob_c0
C0_RTL_FILES = $(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL_FILES)))
C0_FUNC_SDC = constraints/rob_func.sdc
C0_SHIFT_SDC = constraints/rob_shift.sdc
C0_SETTINGS = flow/settings_c0.tcl
C0_PIN_DEF = $(C0_BUILD)/pins/pins.def
C0_NETLIST = $(C0_BUILD)/final/final.v
C0_SIGNOFF_OUT = $(SIGNOFF_OUT)/c0

# SYNTH_DIR is exported by the synthesis rules, so it is given again here.
C0_MAKE = $(MAKE) --no-print-directory REVISION=c0 BUILD=$(C0_BUILD) BUILD_DIR=$(C0_BUILD) \
	SYNTH_DIR=$(C0_BUILD)/synth RTL_FILES="$(C0_RTL_FILES)" SYNTH_SDC=$(C0_FUNC_SDC) FUNC_SDC=$(C0_FUNC_SDC) SHIFT_SDC=$(C0_SHIFT_SDC) \
	FLOW_SETTINGS=$(C0_SETTINGS) PIN_DEF=$(C0_PIN_DEF) ROUTED_REPAIR=1 CHECKS_DIR=$(C0_BUILD)/checks \
	SIGNOFF_CONFIG=signoff/rob_c0.toml SIGNOFF_OUT=$(C0_SIGNOFF_OUT) EQUIV_RTL=$(ECO_DIR)/rtl \
	EQUIV_LIBS="$(SYNTH_LIBS) $(B0_SLVT_LIBS)"

C0_LAYOUT_TARGETS = floorplan place cts route repair final gds picture views check-layout check-slack path-classes \
	check-stage check-final-slack check-routed
.PHONY: c0-synth c0-pins c0-function c0-early c0-scan-shift c0-xcheck c0-equiv c0-ci \
	$(addprefix c0-,$(C0_LAYOUT_TARGETS))

c0-synth: $(ECO_DIR)/rtl/rob.sv
	$(C0_MAKE) synth

# PINS
# Each pin takes its edge, layer, shape and order along the edge from A0's
# routed layout, and the pins of an edge are spread over C0's shorter edge on
# their layer's tracks. The file is rewritten only when its content changes.
# The rule belongs to the top make only, where FINAL_DIR is A0's.
c0-pins: $(C0_PIN_DEF)

ifneq ($(REVISION),c0)
$(C0_PIN_DEF): $(FINAL_DIR)/final.def scripts/spread_pins.py scripts/check_layout.py flow/settings.tcl $(C0_SETTINGS)
	@mkdir -p $(@D)
	python3 -B scripts/spread_pins.py --start $(FINAL_DIR)/final.def --settings flow/settings.tcl \
	  --settings $(C0_SETTINGS) --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi
endif

$(addprefix c0-,$(C0_LAYOUT_TARGETS)): c0-%: $(ECO_DIR)/rtl/rob.sv $(C0_PIN_DEF)
	$(C0_MAKE) $*

# SIGN-OFF GROUPS
c0-function: $(ECO_DIR)/rtl/rob.sv bench-a1-sources macro-power-view
	$(C0_MAKE) signoff-function

c0-early: $(ECO_DIR)/rtl/rob.sv $(C0_PIN_DEF) macro-power-view
	$(C0_MAKE) signoff-early

# ROUTED NETLIST
c0-scan-shift c0-xcheck c0-equiv: c0-%: $(ECO_DIR)/rtl/rob.sv $(C0_PIN_DEF)
	$(C0_MAKE) $(C0_NETLIST)
	$(C0_MAKE) $* NETLIST=$(C0_NETLIST)

# CI
# C0's layout runs through detailed routing beside its function groups. It
# needs only A0's pins, so it runs after A0's part and beside B0's.
c0-ci:
	$(MAKE) -j2 --output-sync=target c0-function c0-ci-layout
	$(MAKE) c0-ci-netlist

# The routed netlist's checks, once the layout stands. The recipe reaches
# C0's folder alone, so that it can run beside another revision's.
.PHONY: c0-ci-netlist
c0-ci-netlist:
	$(call netlist_checks,$(C0_MAKE),$(C0_NETLIST))

# One make at a time works in C0's folder.
.PHONY: c0-ci-layout
c0-ci-layout: $(ECO_DIR)/rtl/rob.sv $(C0_PIN_DEF) macro-power-view
	$(C0_MAKE) place check-slack check-layout
	$(C0_MAKE) signoff-early
	$(C0_MAKE) final check-stage check-final-slack

# HAND-OFF VIEWS
.PHONY: views-c0
views-c0: c0-views

# DROP AT PLACEMENT
# B0's estimate on C0's placed layout, fed at C0's bumps, with each macro at
# the 2.5 mW of the limits, since C0 runs at A0's clock.
.PHONY: c0-ir-placed
c0-ir-placed:
	$(MAKE) b0-ir-placed B0_IR_DEF=$(C0_BUILD)/place/rob.def B0_IR_SDC=$(C0_FUNC_SDC) \
	  B0_IR_CONFIG=signoff/rob_c0.toml B0_IR_DIR=$(C0_BUILD)/ir_placed B0_IR_MACRO_WATTS=0.0025
