# RESPIN A1
# Both changes are metal-only edits of the routed A0 database. Each runs on a
# copy of it in a folder of its own, and its RTL change is a patch that is
# applied to a copy of rtl/.
ECO_DIR ?= build/eco
ECO_CHANGES = alloc_guard retire_limit
ECO_PATCHES = $(foreach change,$(ECO_CHANGES),eco/$(change).patch)

.PHONY: patched-rtl eco-alloc-guard eco-retire-limit
.PRECIOUS: $(ECO_DIR)/%/inputs.sha256 $(ECO_DIR)/%/rtl/inputs.sha256 $(ECO_DIR)/%/rtl/rob.sv

# $(call patch_rtl,FOLDER,PATCHES)
define patch_rtl
rm -rf $(1)
mkdir -p $(1)
cp $(RTL_FILES) $(1)/
for patch in $(2); do patch --quiet --forward -p1 -d $(1) < $$patch || exit 1; done
endef

# PATCHED RTL
patched-rtl: $(ECO_DIR)/rtl/rob.sv

$(ECO_DIR)/rtl/inputs.sha256: $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(call update_digest,$(RTL_FILES) $(ECO_PATCHES),true)

$(ECO_DIR)/rtl/rob.sv: $(ECO_DIR)/rtl/inputs.sha256
	$(call patch_rtl,$(@D),$(ECO_PATCHES))

# Each change also gets the RTL with its own patch alone, for its
# equivalence check.
$(ECO_DIR)/%/rtl/inputs.sha256: $(RTL_FILES) eco/%.patch FORCE
	$(call update_digest,$(RTL_FILES) eco/$*.patch,true)

$(ECO_DIR)/%/rtl/rob.sv: $(ECO_DIR)/%/rtl/inputs.sha256
	$(call patch_rtl,$(@D),eco/$*.patch)

# LAYOUT CHANGES
# The routed database is read as it stands and enters the digest only. As a
# prerequisite it would let make rebuild the layout stages behind it.
ECO_LAYOUT_INPUTS = eco/spares.tcl tools/pnr.mk flow/stage.tcl flow/settings.tcl flow/corners.tcl \
	$(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl

eco-alloc-guard: $(ECO_DIR)/alloc_guard/$(DESIGN).def $(ECO_DIR)/alloc_guard/rtl/rob.sv
eco-retire-limit: $(ECO_DIR)/retire_limit/$(DESIGN).def $(ECO_DIR)/retire_limit/rtl/rob.sv

$(ECO_DIR)/%/inputs.sha256: eco/%.tcl $(ECO_LAYOUT_INPUTS) FORCE
	@test -f $(FINAL_DIR)/final.odb || { echo "no routed database $(FINAL_DIR)/final.odb"; exit 1; }
	$(call update_digest,eco/$*.tcl $(ECO_LAYOUT_INPUTS) $(FINAL_DIR)/final.odb,$(PNR_VERSION))

# The routed database is copied first, so that the change never reads the
# file that a new final stage may be writing.
$(ECO_DIR)/%/$(DESIGN).def: $(ECO_DIR)/%/inputs.sha256
	rm -f $@
	cp $(FINAL_DIR)/final.odb $(@D)/base.odb
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/base.odb \
	$(STAGE_TIMER) $(call pnr_run,eco/$*.tcl,$(@D)/eco.log)
	@cat $(@D)/reports/eco.rpt

$(ECO_DIR)/%/$(DESIGN).v: $(ECO_DIR)/%/$(DESIGN).def ;
