# HAND-OFF VIEWS
# The views of A0 come from the final stage. Those of A1 are made by the same
# rules from the respin's database, with VIEWS_DIR and VIEW_SOURCE set.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_SOURCE ?= $(FINAL_DIR)/final
VIEWS_RUN = $(VIEWS_DIR)/run
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift

COPIED_VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef)
LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS = $(COPIED_VIEWS) $(VIEWS_DIR)/$(DESIGN).lef $(LIBERTY_VIEWS) $(SDC_VIEWS)

.PHONY: views signoff

views: $(VIEWS)

# The final stage writes these beside its DEF.
$(FINAL_DIR)/final.odb $(FINAL_DIR)/final.spef: $(FINAL_DIR)/final.def ;

# A view that was not written, or is empty, fails its target.
check_view = @test -s $@ || { echo "$@ was not written or is empty"; rm -f $@; exit 1; }

# TIMING MODEL CONSTRAINTS
# write_timing_model would count the port driver into every arc, and the
# chip applies its own derates to the model, so the models are written from
# a copy of the functional constraints without the driver and without the
# block-wide derates. The macro's 10% derate stays, since the chip cannot
# reach inside the model.
MODEL_SDC = $(VIEWS_RUN)/$(DESIGN)_func_model.sdc

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^set_timing_derate -\(early\|late\) -\(cell\|net\)_delay [0-9.]*$$/d' $< > $@
	@! grep -n set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

# INPUT DIGESTS
# The large files of the final stage are hashed once, and the sessions take
# their digests in place of the files.
FINAL_DIGESTS = $(foreach kind,odb spef v gds,$(VIEWS_RUN)/final_$(kind).sha256)
ABSTRACT_INPUTS = $(VIEWS_RUN)/final_odb.sha256 flow/views.tcl flow/settings.tcl tools/pnr.mk
VIEW_TIMING_INPUTS = $(ABSTRACT_INPUTS) $(VIEWS_RUN)/final_spef.sha256 /opt/signoff/sdc.tcl
MODEL_DIGESTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_RUN)/$(corner)/inputs.sha256)

$(FINAL_DIGESTS): $(VIEWS_RUN)/final_%.sha256: $(VIEW_SOURCE).% FORCE
	$(call update_digest,$(VIEW_SOURCE).$*,true)

$(VIEWS_RUN)/abstract/inputs.sha256: $(ABSTRACT_INPUTS) FORCE
	$(call update_digest,$(ABSTRACT_INPUTS),$(PNR_VERSION))

$(MODEL_DIGESTS): $(MODEL_SDC) $(VIEW_TIMING_INPUTS) FORCE
	$(call update_digest,$(MODEL_SDC) $(VIEW_TIMING_INPUTS),$(PNR_VERSION))

$(VIEWS_RUN)/func/inputs.sha256: $(FUNC_SDC) $(VIEW_TIMING_INPUTS) FORCE
	$(call update_digest,$(FUNC_SDC) $(VIEW_TIMING_INPUTS),$(PNR_VERSION))

$(VIEWS_RUN)/shift/inputs.sha256: $(SHIFT_SDC) $(VIEW_TIMING_INPUTS) FORCE
	$(call update_digest,$(SHIFT_SDC) $(VIEW_TIMING_INPUTS),$(PNR_VERSION))

# LAYOUT, NETLIST AND PARASITICS
$(COPIED_VIEWS): $(VIEWS_DIR)/$(DESIGN).%: $(VIEWS_RUN)/final_%.sha256
	rm -f $@
	cp $(VIEW_SOURCE).$* $@
	$(check_view)

# ABSTRACT
$(VIEWS_RUN)/abstract/$(DESIGN).lef: $(VIEWS_RUN)/abstract/inputs.sha256
	rm -f $@
	INPUT_DB=$(VIEW_SOURCE).odb LEF_VIEW=$@ \
	$(STAGE_TIMER) $(call pnr_run,flow/views.tcl,$(@D)/views.log)
	$(check_view)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_RUN)/abstract/$(DESIGN).lef
	cp $< $@
	$(check_view)

# TIMING MODELS
# One session a corner, each with the extracted parasitics and the clocks
# propagated through the built tree.
LIBERTY_RUNS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_RUN)/$(corner)/$(DESIGN).lib)

$(LIBERTY_RUNS): $(VIEWS_RUN)/%/$(DESIGN).lib: $(VIEWS_RUN)/%/inputs.sha256
	rm -f $@
	INPUT_DB=$(VIEW_SOURCE).odb SPEF_FILE=$(VIEW_SOURCE).spef SDC_FILE=$(MODEL_SDC) \
	CORNER=$* LIBERTY_VIEW=$@ \
	$(STAGE_TIMER) $(call pnr_run,flow/views.tcl,$(@D)/views.log)
	$(check_view)

$(LIBERTY_VIEWS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_RUN)/%/$(DESIGN).lib
	cp $< $@
	$(check_view)

# MODE CONSTRAINTS
# Each mode is written by the timer as it stands after the tree, as plain SDC
# with the clocks propagated and every port budget resolved against its
# reference register, which is picked at SS. The committed files need the
# sign-off helper and the layout to give these values.
SDC_CORNER = SS
SDC_RUNS = $(foreach mode,$(VIEW_MODES),$(VIEWS_RUN)/$(mode)/$(DESIGN).sdc)
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

$(SDC_RUNS): $(VIEWS_RUN)/%/$(DESIGN).sdc: $(VIEWS_RUN)/%/inputs.sha256
	rm -f $@
	INPUT_DB=$(VIEW_SOURCE).odb SPEF_FILE=$(VIEW_SOURCE).spef SDC_FILE=$(MODE_SDC_$*) \
	CORNER=$(SDC_CORNER) SDC_VIEW=$@ \
	$(STAGE_TIMER) $(call pnr_run,flow/views.tcl,$(@D)/views.log)
	$(check_view)

$(SDC_VIEWS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_RUN)/%/$(DESIGN).sdc
	cp $< $@
	$(check_view)

# A1 VIEWS
# The respin's views, made by the rules above from its own database, with the
# XOR report of its frozen layers beside them.
VIEWS_A1_DIR = $(ECO_DIR)/a1/views

views-a1: eco-a1
	$(MAKE) eco-xor
	$(MAKE) views VIEWS_DIR=$(VIEWS_A1_DIR) VIEW_SOURCE=$(ECO_DIR)/a1/$(DESIGN)
	cp $(ECO_DIR)/a1/xor.rpt $(VIEWS_A1_DIR)/xor.rpt

# SIGN-OFF
# Each revision is rebuilt, judged by every check of the sign-off command and
# then by the project's own scripts. Each step runs even when an earlier one
# fails, and the failed steps are listed at the end. Only the verdict SIGNOFF
# PASS counts, since an open item also exits with 0. The time and peak memory
# of each sign-off run are written beside its report, and its verdict into
# NAME.verdict, which the revision's own checks then read.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv in
# place of comparing them, for a run whose figures are to be kept.
SIGNOFF_FLAGS ?=

# Each revision's inputs. Every make call refreshes the stage digests, so
# two makes that build or check in one folder at once collide.
SIGNOFF_A0_INPUTS := final gds macro-power-view
SIGNOFF_A1_INPUTS := $(SIGNOFF_A0_INPUTS) eco-alloc-guard eco-retire-limit eco-a1 patched-rtl \
    bench-a1-sources
SIGNOFF_B0_INPUTS := b0-final b0-gds
SIGNOFF_C0_INPUTS := c0-final c0-gds

# $(call signoff_run,CONFIG,NAME): the whole run, its time and its verdict
define signoff_run
@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/$(2).verdict
/usr/bin/time -f '%e s elapsed, %M kB peak' -o $(SIGNOFF_OUT)/$(2).time \
    signoff run $(1) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(2); \
verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    $(SIGNOFF_OUT)/$(2)/report.json 2>/dev/null); \
echo "$${verdict:-no report}" > $(SIGNOFF_OUT)/$(2).verdict; \
echo "$(2): $${verdict:-no report}, $$(cat $(SIGNOFF_OUT)/$(2).time)"
endef

# $(call signoff_verdict,NAME): adds NAME to $$failed unless its run passed
define signoff_verdict
verdict=$$(cat $(SIGNOFF_OUT)/$(1).verdict 2>/dev/null); \
[ "$$verdict" = PASS ] || failed="$$failed $(1)($${verdict:-no run})";
endef

.PHONY: views-a1 signoff signoff-a0 signoff-a1 signoff-b0 signoff-c0 signoff-run-a0 signoff-run-a1 \
    signoff-run-b0 signoff-run-c0 signoff-checks-a0 signoff-checks-a1 signoff-checks-b0 signoff-checks-c0

# Every revision: the inputs of A0 and A1 in one make, B0's and C0's after
# them, then the four sign-off runs one after the other, then each
# revision's own checks in turn. Two runs side by side went past the
# machine's 47 GB in their early checks, and the out-of-memory killer ended
# one of them.
signoff:
	$(MAKE) $(SIGNOFF_A1_INPUTS)
	$(MAKE) $(SIGNOFF_B0_INPUTS)
	$(MAKE) $(SIGNOFF_C0_INPUTS)
	$(MAKE) signoff-run-a0
	$(MAKE) signoff-run-a1
	$(MAKE) signoff-run-b0
	$(MAKE) signoff-run-c0
	@status=0; \
	$(MAKE) signoff-checks-a0 || status=1; \
	$(MAKE) signoff-checks-a1 || status=1; \
	$(MAKE) signoff-checks-b0 || status=1; \
	$(MAKE) signoff-checks-c0 || status=1; \
	exit $$status

signoff-a0:
	$(MAKE) $(SIGNOFF_A0_INPUTS)
	$(MAKE) signoff-run-a0
	$(MAKE) signoff-checks-a0

signoff-a1:
	$(MAKE) $(SIGNOFF_A1_INPUTS)
	$(MAKE) signoff-run-a1
	$(MAKE) signoff-checks-a1

signoff-b0:
	$(MAKE) $(SIGNOFF_A0_INPUTS) patched-rtl bench-a1-sources
	$(MAKE) $(SIGNOFF_B0_INPUTS)
	$(MAKE) signoff-run-b0
	$(MAKE) signoff-checks-b0

signoff-c0:
	$(MAKE) $(SIGNOFF_A0_INPUTS) patched-rtl bench-a1-sources
	$(MAKE) $(SIGNOFF_C0_INPUTS)
	$(MAKE) signoff-run-c0
	$(MAKE) signoff-checks-c0

signoff-run-a0:
	$(call signoff_run,signoff/$(DESIGN).toml,$(DESIGN))

signoff-run-a1:
	$(call signoff_run,signoff/$(DESIGN)_a1.toml,$(DESIGN)_a1)

signoff-run-b0:
	$(call signoff_run,signoff/$(DESIGN)_b0.toml,$(DESIGN)_b0)

signoff-run-c0:
	$(call signoff_run,signoff/$(DESIGN)_c0.toml,$(DESIGN)_c0)

signoff-checks-a0:
	@failed=""; \
	$(call signoff_verdict,$(DESIGN)) \
	for target in check-layout check-stage check-final-slack check-routed; do \
	    $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	for target in scan-shift xcheck equiv; do \
	    $(MAKE) $$target NETLIST=$(FINAL_DIR)/final.v || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "A0 sign-off failed:$$failed"; exit 1; fi; \
	echo "A0 sign-off passed"

# The respin's own checks: each change within its gate limit (the change
# scripts stop past it), the XOR of the frozen layers, the proofs of each
# changed netlist against its patched RTL, and the A1 bench on the routed
# netlist.
signoff-checks-a1:
	@failed=""; \
	$(call signoff_verdict,$(DESIGN)_a1) \
	for target in eco-xor equiv-alloc-guard equiv-retire-limit equiv-a1; do \
	    $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	for target in bench-a1-netlist scan-shift xcheck; do \
	    $(MAKE) $$target NETLIST=$(ECO_DIR)/a1/$(DESIGN).v || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "A1 sign-off failed:$$failed"; exit 1; fi; \
	echo "A1 sign-off passed"

# B0's own checks: the layout and stage checks, the routed-layout checks,
# the routed netlist's scan shift, reset X check and proof against B0's RTL,
# and the A1 bench's reset and crossing runs at the two off-ratio periods.
signoff-checks-b0:
	@failed=""; \
	$(call signoff_verdict,$(DESIGN)_b0) \
	for target in b0-check-layout b0-check-stage b0-check-final-slack b0-check-routed \
	    b0-scan-shift b0-xcheck b0-equiv bench-b0-phases; do \
	    $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "B0 sign-off failed:$$failed"; exit 1; fi; \
	echo "B0 sign-off passed"

# C0's own checks: the layout and stage checks, the routed-layout checks
# (utilization, SLVT, spares, port registers, layers), and the routed
# netlist's scan shift, reset X check and proof against C0's RTL.
signoff-checks-c0:
	@failed=""; \
	$(call signoff_verdict,$(DESIGN)_c0) \
	for target in c0-check-layout c0-check-stage c0-check-final-slack c0-check-routed \
	    c0-scan-shift c0-xcheck c0-equiv; do \
	    $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "C0 sign-off failed:$$failed"; exit 1; fi; \
	echo "C0 sign-off passed"
