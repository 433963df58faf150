BUILD := build/rob
CHUNKS ?= 64
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: all synth floorplan place picture equiv clean FORCE

all: place

# DIGESTS
# A stage depends on a digest of its inputs' content, not on their dates. The
# digest file is rewritten only when the digest changes, so a checkout laid
# anew rebuilds nothing that is already in the build folder.
# $(1): input files, $(2): a command whose output joins the digest
define update_digest
@mkdir -p $(@D)
@{ sha256sum $(1); $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# STAGES
include tools/synth.mk
-include tools/pnr.mk
-include flow/flow.mk
-include scripts/checks.mk
-include flow/views.mk
-include eco/eco.mk
-include flow/b0.mk
-include flow/c0.mk
include tools/equiv.mk
include tools/mutants.mk
-include tools/sim.mk

clean:
	rm -rf $(BUILD)

# CHECKS
SIGNOFF_OUT := build/signoff
SIGNOFF_CONFIG := signoff/rob.toml

check-slack: $(BUILD)/place/rob.def
	python3 scripts/check_slack.py --stage place --setup $(BUILD)/place/reports/setup.rpt --hold $(BUILD)/place/reports/hold.rpt

# The slack check must reject a report with negative setup slack.
check-slack-selftest:
	@if python3 scripts/check_slack.py --stage place --setup tests/cases/setup_negative.rpt \
		--hold tests/cases/hold_positive.rpt --pending /dev/null; then \
		echo "check_slack.py passed negative slack"; exit 1; fi
	@echo "check_slack.py rejects tests/cases/setup_negative.rpt as expected"

# The sign-off configuration reads the macro's view without its clock-edge
# energy, written afresh for every run.
MACRO_POWER_VIEW := build/rob/macro/fakeregfile_64x64.lib

macro-power-view:
	python3 scripts/macro_power_view.py --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	  --output $(MACRO_POWER_VIEW)

signoff-function: macro-power-view
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

signoff-early: $(BUILD)/place/rob.def macro-power-view
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/rob.def --out $(SIGNOFF_OUT)/early

# The test command of the README, run by CI on every landing. The flow runs
# through detailed routing beside the bench, and the routed netlist is then
# simulated and proved equal to the RTL, for A0 and then for B0 and C0 side
# by side. B0 and C0 take their pins from A0's layout, so only their benches
# run beside A0's flow, which leaves the cores to the two layouts after it.
# Each step is one make, which builds the inputs that its targets share
# once, and each revision's folder has one make at a time.
ci:
	$(MAKE) -j5 --output-sync=target ci-layout b0-function c0-function
	$(MAKE) scan-shift xcheck NETLIST=$(BUILD)/final/final.v
	$(MAKE) equiv NETLIST=$(BUILD)/final/final.v
	$(MAKE) -j2 --output-sync=target b0-ci-layout c0-ci-layout
	$(MAKE) -j2 --output-sync=target b0-ci-netlist c0-ci-netlist

ci-layout: signoff-function place check-slack check-slack-selftest check-layout check-layout-selftest \
	signoff-early final check-stage check-stage-selftest check-final-slack \
	check-routed check-routed-selftest scan-shift-selftest xcheck-selftest gds-digest-selftest

.PHONY: check-slack check-slack-selftest macro-power-view signoff-function signoff-early ci ci-layout
