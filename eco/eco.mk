# RESPIN A1
# Both changes are metal-only edits of the routed A0 database. Each runs on a
# copy of it in a folder of its own, and its RTL change is a patch that is
# applied to a copy of rtl/. A1 holds both, the second made on the first.
ECO_DIR ?= build/eco
ECO_CHANGES = alloc_guard retire_limit
ECO_PATCHES = $(foreach change,$(ECO_CHANGES),eco/$(change).patch)

.PHONY: patched-rtl eco-alloc-guard eco-retire-limit eco-a1 eco-xor eco-xor-selftest
.PRECIOUS: $(ECO_DIR)/%/inputs.sha256 $(ECO_DIR)/%/rtl/inputs.sha256 $(ECO_DIR)/%/rtl/rob.sv \
	$(ECO_DIR)/%/gds_inputs.sha256 $(ECO_DIR)/%/$(DESIGN).def $(ECO_DIR)/%/$(DESIGN).v

# $(call patch_rtl,FOLDER,PATCHES)
# The folder keeps its digest, so that the copy is made again only when
# the RTL or a patch changes.
define patch_rtl
rm -f $(1)/*.sv $(1)/*.orig $(1)/*.rej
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

eco-alloc-guard: $(ECO_DIR)/alloc_guard/$(DESIGN).gds $(ECO_DIR)/alloc_guard/rtl/rob.sv
eco-retire-limit: $(ECO_DIR)/retire_limit/$(DESIGN).gds $(ECO_DIR)/retire_limit/rtl/rob.sv
eco-a1: $(ECO_DIR)/a1/$(DESIGN).gds $(ECO_DIR)/rtl/rob.sv

$(ECO_DIR)/%/inputs.sha256: eco/%.tcl $(ECO_LAYOUT_INPUTS) FORCE
	@test -f $(FINAL_DIR)/final.odb || { echo "no routed database $(FINAL_DIR)/final.odb"; exit 1; }
	$(call update_digest,eco/$*.tcl $(ECO_LAYOUT_INPUTS) $(FINAL_DIR)/final.odb,$(PNR_VERSION))

# $(call run_change,SCRIPT,DATABASE)
# The database is copied first, so that the change never reads a file that
# another stage may be writing. A change that misses a limit stops with its
# report and writes no database.
define run_change
rm -f $@ $(@D)/reports/eco.rpt
cp $(2) $(@D)/base.odb
STAGE_DIR=$(@D) INPUT_DB=$(@D)/base.odb \
$(STAGE_TIMER) $(call pnr_run,$(1),$(@D)/eco.log) || { cat $(@D)/reports/eco.rpt 2>/dev/null; tail -3 $(@D)/eco.log; exit 1; }
@cat $(@D)/reports/eco.rpt
endef

$(ECO_DIR)/%/$(DESIGN).def: $(ECO_DIR)/%/inputs.sha256
	$(call run_change,eco/$*.tcl,$(FINAL_DIR)/final.odb)

$(ECO_DIR)/%/$(DESIGN).v: $(ECO_DIR)/%/$(DESIGN).def ;

# A1 takes the retire limit on the database of the allocation guard, so
# both changes lie in one database, in that order.
$(ECO_DIR)/a1/inputs.sha256: $(ECO_DIR)/alloc_guard/$(DESIGN).def eco/retire_limit.tcl $(ECO_LAYOUT_INPUTS) FORCE
	$(call update_digest,$(ECO_DIR)/alloc_guard/$(DESIGN).odb eco/retire_limit.tcl $(ECO_LAYOUT_INPUTS),$(PNR_VERSION))

$(ECO_DIR)/a1/$(DESIGN).def: $(ECO_DIR)/a1/inputs.sha256
	$(call run_change,eco/retire_limit.tcl,$(ECO_DIR)/alloc_guard/$(DESIGN).odb)
	@{ echo "ALLOCATION GUARD ON A0"; cat $(ECO_DIR)/alloc_guard/reports/eco.rpt; echo; \
	  echo "RETIRE LIMIT ON THE GUARD"; cat $(@D)/reports/eco.rpt; } > $(@D)/reports/a1.rpt

# GDS
# The same merge as the base revision's, so that the XOR compares like
# with like.
ECO_GDS_INPUTS = flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEF_FILES) $(GDS_FILES)

$(ECO_DIR)/%/gds_inputs.sha256: $(ECO_DIR)/%/$(DESIGN).def $(ECO_GDS_INPUTS) FORCE
	$(call update_digest,$< $(ECO_GDS_INPUTS),$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(ECO_DIR)/%/$(DESIGN).gds: $(ECO_DIR)/%/gds_inputs.sha256
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --def $(@D)/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) \
	  --black-box 'fakeregfile_.*' --output $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# FROZEN LAYERS
# The front-end layers, M1 and the placed cells must match the base GDS
# exactly. The check runs on every call, and reads the base GDS as it
# stands, as the changes read the routed database.
XOR_FROZEN = $(PYTHON_EXE) -B scripts/xor_frozen.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --threads 4

# The base GDS must come from the routed database as it stands now.
define base_gds
@test -f $(FINAL_DIR)/final.gds || { echo "no base GDS $(FINAL_DIR)/final.gds"; exit 1; }
@test $(FINAL_DIR)/final.gds -nt $(FINAL_DIR)/final.def || \
	{ echo "$(FINAL_DIR)/final.gds is older than final.def, run make gds"; exit 1; }
endef

# A1 by default, and a change alone with ECO_XOR_DIR=$(ECO_DIR)/alloc_guard.
ECO_XOR_DIR ?= $(ECO_DIR)/a1

eco-xor: $(ECO_XOR_DIR)/$(DESIGN).gds
	$(call base_gds)
	$(XOR_FROZEN) --base $(FINAL_DIR)/final.gds --revision $< --report $(ECO_XOR_DIR)/xor.rpt

# The check must reject a copy of the base GDS with one M1 shape moved,
# for that layer alone.
ECO_XOR_TEST_DIR = $(ECO_DIR)/xor_selftest

eco-xor-selftest:
	$(call base_gds)
	@mkdir -p $(ECO_XOR_TEST_DIR)
	$(PYTHON_EXE) -B tests/cases/xor_moved_m1.py --input $(FINAL_DIR)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_XOR_TEST_DIR)/moved_m1.gds
	@log=$(ECO_XOR_TEST_DIR)/xor.log; \
	if $(XOR_FROZEN) --base $(FINAL_DIR)/final.gds --revision $(ECO_XOR_TEST_DIR)/moved_m1.gds \
		--report $(ECO_XOR_TEST_DIR)/xor.rpt > $$log 2>&1; then \
		echo "xor_frozen.py passed a GDS with a moved M1 shape"; exit 1; fi; \
	grep -q '^FAIL [0-9]*/[0-9]* M1 drawing: [1-9]' $$log || { cat $$log; echo "xor_frozen.py missed the moved M1 shape"; exit 1; }; \
	[ "$$(grep -c '^FAIL ' $$log)" -eq 1 ] || { cat $$log; echo "xor_frozen.py failed for a fault that was not planted"; exit 1; }; \
	rm -f $(ECO_XOR_TEST_DIR)/moved_m1.gds; \
	echo "xor_frozen.py rejects the moved M1 shape as expected"

# PICTURE OF THE CHANGES
# The spares that each change used and the wires of the nets it touched,
# over the A1 die.
.PHONY: picture-a1
picture-a1: $(ECO_DIR)/a1/changes.png

$(ECO_DIR)/a1/changes.png: $(ECO_DIR)/a1/$(DESIGN).def flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py --def $< $(addprefix --lef ,$(LEF_FILES)) \
	  --report $(ECO_DIR)/alloc_guard/reports/eco.rpt --report $(ECO_DIR)/a1/reports/eco.rpt \
	  --label "allocation guard" --label "retire limit" --output $@
