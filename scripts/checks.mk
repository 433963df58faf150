# ROUTED LAYOUT CHECKS
CHECKS_DIR = build/checks
CHECK_CORNERS = SS TT FF
CHECK_LEF = $(foreach lef,$(LEF_FILES),--lef $(lef))
CHECK_UTILIZATION = python3 -B scripts/check_utilization.py $(SETTINGS_OPTIONS) $(CHECK_LEF)
CHECK_VT = python3 -B scripts/check_vt.py $(CHECK_LEF) --limit 28
CHECK_SPARES = python3 -B scripts/check_spares.py $(SETTINGS_OPTIONS) $(CHECK_LEF)
CHECK_PORT_CLOCKS = python3 -B scripts/check_port_clocks.py $(SETTINGS_OPTIONS) --limit 30 \
	--corners $(CHECK_CORNERS)
CHECK_ROUTING_LAYERS = python3 -B scripts/check_routing_layers.py $(SETTINGS_OPTIONS) $(CHECK_LEF) \
	--rail-layers M1 M2 --strap-layers M5
CLOCK_TABLES = $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clocks_$(corner).tsv)

.PHONY: check-routed check-routed-selftest

# CLOCK ARRIVALS
# One timing session for each corner, with that corner's Liberty alone, so
# that no cell can take its delays from the library of another corner.
$(CHECKS_DIR)/clocks_%.tsv: $(FINAL_DIR)/final.def flow/clock_report.tcl flow/reports.tcl $(SETTINGS_FILES) $(FUNC_SDC)
	@mkdir -p $(@D)
	CORNER=$* INPUT_DB=$(FINAL_DIR)/final.odb SPEF_FILE=$(FINAL_DIR)/final.spef CLOCK_TABLE=$@ \
	$(call pnr_run,flow/clock_report.tcl,$(@D)/clocks_$*.log)

# ALL CHECKS
# Every check runs, and the target fails after the last one if any failed.
# $(call run_check,NAME,COMMAND)
run_check = $(2) > $(CHECKS_DIR)/$(1).log 2>&1 || status=1; cat $(CHECKS_DIR)/$(1).log;

check-routed: $(FLOORPLAN_DIR)/$(DESIGN).def $(FINAL_DIR)/final.def $(CLOCK_TABLES)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call run_check,utilization,$(CHECK_UTILIZATION) --floorplan $(FLOORPLAN_DIR)/$(DESIGN).def \
		--final $(FINAL_DIR)/final.def) \
	$(call run_check,vt,$(CHECK_VT) --def $(FINAL_DIR)/final.def) \
	$(call run_check,spares,$(CHECK_SPARES) --def $(FINAL_DIR)/final.def) \
	$(call run_check,port_clocks,$(CHECK_PORT_CLOCKS) $(addprefix --table ,$(CLOCK_TABLES))) \
	$(call run_check,routing_layers,$(CHECK_ROUTING_LAYERS) --def $(FINAL_DIR)/final.def) \
	exit $$status

# SELF-TESTS
# Each check must reject its hand-made input, with a FAIL line for every
# fault planted in it and for nothing else.
# $(call reject,NAME,COMMAND,PATTERNS)
reject = log=$(CHECKS_DIR)/selftest/$(1).log; \
	if $(2) > $$log 2>&1; then echo "$(1) passed a bad input"; exit 1; fi; \
	count=0; for pattern in $(3); do count=$$((count + 1)); \
		grep -q "^FAIL $$pattern" $$log || { echo "$(1) missed the planted fault '$$pattern'"; exit 1; }; done; \
	[ "$$(grep -c '^FAIL' $$log)" -eq $$count ] || { echo "$(1) failed for a fault that was not planted"; exit 1; }; \
	echo "$(1) rejects its bad input as expected";

check-routed-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@$(call reject,check_utilization,$(CHECK_UTILIZATION) --floorplan tests/cases/utilization_bad.def \
		--final tests/cases/utilization_bad.def,'start utilization: 61.08%')
	@$(call reject,check_vt,$(CHECK_VT) --def tests/cases/vt_bad.def,'SLVT share: 40.00%.*2 decap')
	@$(call reject,check_spares,$(CHECK_SPARES) --def tests/cases/spares_bad.def, \
		'spare tiles.*none in 2_0' 'spare contents.*spare_1_0 has 11 gates and no MAJ' \
		'spare placement.*spare_0_0_invx2_11 lies outside' 'spare clocks.*behind the clock gate u_core.gate' \
		'spare scan.*spare_0_0_flop_1 SE is not on the scan_en tree' 'spare ties.*spare_1_0_nand2x1_0/B')
	@$(call reject,check_port_clocks,$(CHECK_PORT_CLOCKS) --table tests/cases/port_clocks_bad.tsv, \
		'port registers: SS clk_core: +33.8 ps')
	@$(call reject,check_routing_layers,$(CHECK_ROUTING_LAYERS) --def tests/cases/routing_bad.def, \
		'signal layers.*ring_sum (signal) on M8' 'M1 wiring.*clknet_leaf_0 leaves its cells' \
		'supply layers.*VDD has a stripe on M3' 'power layers.*M9 holds scan_en')

# GDS DIGEST
# Two builds of one layout differ in the dates that the GDS writer stamps on
# the library and on each cell, so they are compared by a digest that leaves
# the dates out (GDS_FILES=...).
.PHONY: gds-digest gds-digest-selftest

gds-digest:
	python3 -B scripts/gds_digest.py $(GDS_FILES)

gds-digest-selftest:
	python3 -B scripts/gds_digest.py --selftest
