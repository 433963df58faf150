# STEPPING B0
# B0 is A1's function, built from the patched RTL as ordinary logic, laid out
# again at 0.833 ns in A0's outline and with A0's pins. Its stages are the
# rules of A0, run in a make of their own with B0's inputs and folder.
B0_BUILD = build/rob_b0
B0_RTL_FILES = $(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL_FILES)))
B0_FUNC_SDC = constraints/rob_b0_func.sdc
B0_SHIFT_SDC = constraints/rob_b0_shift.sdc
B0_SETTINGS = flow/settings_b0.tcl
B0_PIN_DEF = $(FINAL_DIR)/final.def
B0_NETLIST = $(B0_BUILD)/final/final.v
B0_SIGNOFF_OUT = $(SIGNOFF_OUT)/b0

# Repairs may use SLVT cells, so the equivalence check reads their Liberty
# beside that of synthesis.
B0_SLVT_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

# SYNTH_DIR is exported by the synthesis rules, so it is given again here.
B0_MAKE = $(MAKE) --no-print-directory REVISION=b0 BUILD=$(B0_BUILD) BUILD_DIR=$(B0_BUILD) \
	SYNTH_DIR=$(B0_BUILD)/synth RTL_FILES="$(B0_RTL_FILES)" SYNTH_SDC=$(B0_FUNC_SDC) FUNC_SDC=$(B0_FUNC_SDC) SHIFT_SDC=$(B0_SHIFT_SDC) \
	FLOW_SETTINGS=$(B0_SETTINGS) PIN_DEF=$(B0_PIN_DEF) ROUTED_REPAIR=1 CHECKS_DIR=$(B0_BUILD)/checks \
	SIGNOFF_CONFIG=signoff/rob_b0.toml SIGNOFF_OUT=$(B0_SIGNOFF_OUT) EQUIV_RTL=$(ECO_DIR)/rtl \
	EQUIV_LIBS="$(SYNTH_LIBS) $(B0_SLVT_LIBS)"

B0_LAYOUT_TARGETS = floorplan place cts route repair final gds picture views check-layout check-slack \
	check-stage check-final-slack check-routed
.PHONY: b0-synth b0-function b0-early b0-scan-shift b0-xcheck b0-equiv b0-ci \
	$(addprefix b0-,$(B0_LAYOUT_TARGETS))

b0-synth: $(ECO_DIR)/rtl/rob.sv
	$(B0_MAKE) synth

# The pins come from A0's routed layout, which is built first.
$(addprefix b0-,$(B0_LAYOUT_TARGETS)): b0-%: $(ECO_DIR)/rtl/rob.sv $(FINAL_DIR)/final.def
	$(B0_MAKE) $*

# SIGN-OFF GROUPS
b0-function: $(ECO_DIR)/rtl/rob.sv bench-a1-sources macro-power-view
	$(B0_MAKE) signoff-function

b0-early: $(ECO_DIR)/rtl/rob.sv $(FINAL_DIR)/final.def macro-power-view
	$(B0_MAKE) signoff-early

# ROUTED NETLIST
b0-scan-shift b0-xcheck b0-equiv: b0-%: $(ECO_DIR)/rtl/rob.sv $(FINAL_DIR)/final.def
	$(B0_MAKE) $(B0_NETLIST)
	$(B0_MAKE) $* NETLIST=$(B0_NETLIST)

# CI
# B0's layout runs through detailed routing beside its function groups, after
# A0's layout, whose pins it takes.
b0-ci:
	$(MAKE) -j2 --output-sync=target b0-function b0-ci-layout
	$(MAKE) b0-ci-netlist

# The routed netlist's checks and the ring-phase runs, once the layout and
# the patched RTL stand. The recipe reaches B0's folder alone, so that it can
# run beside another revision's.
.PHONY: b0-ci-netlist
b0-ci-netlist:
	$(call netlist_checks,$(B0_MAKE),$(B0_NETLIST))
	$(MAKE) --no-print-directory -o $(ECO_DIR)/rtl/rob.sv bench-b0-phases
	$(MAKE) --no-print-directory -o $(ECO_DIR)/rtl/rob.sv bench-b0-phases-selftest

# One make at a time works in B0's folder.
.PHONY: b0-ci-layout
b0-ci-layout: $(ECO_DIR)/rtl/rob.sv $(FINAL_DIR)/final.def macro-power-view
	$(B0_MAKE) place check-slack check-layout
	$(B0_MAKE) signoff-early
	$(B0_MAKE) final check-stage check-final-slack

# HAND-OFF VIEWS
.PHONY: views-b0
views-b0: b0-views

# DROP AT PLACEMENT
# A design aid before routing, since sign-off's drop needs routed wires. The
# cells' power is estimated on the placed DEF at TT, each macro adds the
# specification's 2.86 mW, and the grid is fed at the bumps of the sign-off
# configuration. The DEF is copied first, because the flow may rewrite it.
# On A0's placement it read 8.4 mV on VSS and 9.6 mV on VDD, where sign-off
# read 13.6 and 12.8 mV on the routed layout, so it reads low.
B0_IR_DEF ?= $(B0_BUILD)/place/rob.def
B0_IR_SDC ?= $(B0_FUNC_SDC)
B0_IR_CONFIG ?= signoff/rob_b0.toml
B0_IR_MACRO_WATTS ?= 0.00286
B0_IR_DIR ?= $(B0_BUILD)/ir_placed
B0_IR_TIMER = /usr/bin/time -a -o $(B0_IR_DIR)/runtime.txt -f

.PHONY: b0-ir-placed
b0-ir-placed: macro-power-view
	@test -s $(B0_IR_DEF) || { echo "no placed layout in $(B0_IR_DEF): make b0-place first"; exit 1; }
	@mkdir -p $(B0_IR_DIR)
	@rm -f $(B0_IR_DIR)/runtime.txt $(B0_IR_DIR)/*.log
	cp $(B0_IR_DEF) $(B0_IR_DIR)/placed.def
	POWER_DEF=$(B0_IR_DIR)/placed.def POWER_LEFS="$(LEF_FILES)" POWER_SDC=$(B0_IR_SDC) \
	  POWER_MACRO_LIB=$(MACRO_POWER_VIEW) POWER_OUT=$(B0_IR_DIR)/instances.tsv \
	  $(B0_IR_TIMER) 'power %e s' openroad -no_splash -no_init -threads 1 -exit flow/placed_power.tcl \
	  > $(B0_IR_DIR)/power.log 2>&1 || { tail -5 $(B0_IR_DIR)/power.log; exit 1; }
	@grep '^placed power' $(B0_IR_DIR)/power.log || { echo "no power total in $(B0_IR_DIR)/power.log"; exit 1; }
	python3 -c 'import sys, tomllib; [open(f"$(B0_IR_DIR)/{net}.src", "w").write("".join(f"{l} {x} {y}\n" for l, x, y in points)) for net, points in tomllib.load(open("$(B0_IR_CONFIG)", "rb"))["power"]["sources"].items()]'
	printf '%s\n' VDD VSS | xargs -P 2 -I{} sh -c 'IR_DEF=$(B0_IR_DIR)/placed.def IR_LEFS="$(LEF_FILES)" \
	    IR_NET=$$1 IR_GROUP=none IR_POWER=$(B0_IR_DIR)/instances.tsv IR_SOURCES=$(B0_IR_DIR)/$$1.src \
	    IR_OUT=$(B0_IR_DIR)/$$1 IR_MACRO_WATTS=$(B0_IR_MACRO_WATTS) \
	    $(B0_IR_TIMER) "$$1 %e s" openroad -no_splash -no_init -threads 1 -exit flow/ir_layers.tcl > $(B0_IR_DIR)/$$1.log 2>&1 \
	    || { echo "ir_layers.tcl failed for $$1, see $(B0_IR_DIR)/$$1.log"; exit 255; }' _ {}
	@for net in VDD VSS; do \
	  awk -v net=$$net '/Worstcase IR drop/ {found = 1; printf "%s worst drop %.2f mV, %.2f%% of 0.7 V\n", net, $$4 * 1e3, $$4 / 0.7 * 100} \
	    END {exit !found}' $(B0_IR_DIR)/$$net.log || { echo "no drop in $(B0_IR_DIR)/$$net.log"; exit 1; }; \
	done
	@cat $(B0_IR_DIR)/runtime.txt
