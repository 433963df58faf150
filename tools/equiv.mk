EQUIV_DIR := $(BUILD)/equiv
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

# Takes scan_out off the port list of the top and leaves it as a wire.
STRIP_SCAN_OUT := perl -0pe 's{(module\s+rob\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\bscan_out\b\s*,?//; $$ports =~ s/,\s*$$//; "$$head$$ports$$tail"}se; s/\boutput(\s*\[16:0\]\s*scan_out\s*;)/wire$$1/'

$(EQUIV_DIR)/reference.sha256: FORCE
	$(call update_digest,$(RTL_FILES) $(SYNTH_LIBS),echo CHUNKS=$(CHUNKS); gatesyn --version)

# The reference leaves out scan_out, which scan insertion rewires.
$(EQUIV_DIR)/in/reference.v: $(EQUIV_DIR)/reference.sha256
	@mkdir -p $(@D)
	gatesyn ref --top rob $(addprefix --lib ,$(SYNTH_LIBS)) -G CHUNKS=$(CHUNKS) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL_FILES)

# The netlist is compared in functional mode, on a copy without scan_out.
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the resolved build folder with every input in in/.
equiv: $(EQUIV_DIR)/in/reference.v $(NETLIST)
	rm -rf $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/job.yaml
	$(STRIP_SCAN_OUT) $(NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'rob'"; \
	  echo "verilog_design2_top: 'rob'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SYNTH_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_ring']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && \
	{ eqcheck --config job.yaml; status=$$?; } && \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt && exit $$status
