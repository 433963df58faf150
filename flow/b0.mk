# STEPPING B0
# B0 is A1's function, built from the patched RTL as ordinary logic, laid out
# again at 0.833 ns in A0's outline and with A0's pins. Its stages are the
# rules of A0, run in a make of their own with B0's inputs and folder.
B0_BUILD = build/rob_b0
B0_RTL_FILES = $(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL_FILES)))
B0_FUNC_SDC = constraints/rob_b0_func.sdc
B0_SHIFT_SDC = constraints/rob_b0_shift.sdc
B0_SETTINGS ?= flow/settings_b0.tcl
B0_PIN_DEF = $(FINAL_DIR)/final.def

B0_MAKE = $(MAKE) --no-print-directory REVISION=b0 BUILD=$(B0_BUILD) BUILD_DIR=$(B0_BUILD) \
	RTL_FILES="$(B0_RTL_FILES)" SYNTH_SDC=$(B0_FUNC_SDC) FUNC_SDC=$(B0_FUNC_SDC) SHIFT_SDC=$(B0_SHIFT_SDC) \
	FLOW_SETTINGS=$(B0_SETTINGS) PIN_DEF=$(B0_PIN_DEF) CHECKS_DIR=$(B0_BUILD)/checks

B0_LAYOUT_TARGETS = floorplan place cts route final gds picture check-layout check-slack check-stage \
	check-final-slack check-routed
.PHONY: b0-synth $(addprefix b0-,$(B0_LAYOUT_TARGETS))

b0-synth: $(ECO_DIR)/rtl/rob.sv
	$(B0_MAKE) synth

# The pins come from A0's routed layout, which is built first.
$(addprefix b0-,$(B0_LAYOUT_TARGETS)): b0-%: $(ECO_DIR)/rtl/rob.sv $(FINAL_DIR)/final.def
	$(B0_MAKE) $*
