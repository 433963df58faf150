EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_RTL ?= rtl
EQUIV_RTL_FILES = $(addprefix $(EQUIV_RTL)/,$(notdir $(RTL_FILES)))
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600
EQUIV_LIBS ?= $(SYNTH_LIBS)

# Takes scan_out off the port list of the top and leaves it as a wire.
STRIP_SCAN_OUT := perl -0pe 's{(module\s+rob\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\bscan_out\b\s*,?//; $$ports =~ s/,\s*$$//; "$$head$$ports$$tail"}se; s/\boutput(\s*\[16:0\]\s*scan_out\s*;)/wire$$1/'

$(EQUIV_DIR)/reference.sha256: FORCE
	$(call update_digest,$(EQUIV_RTL_FILES) $(EQUIV_LIBS),echo CHUNKS=$(CHUNKS); gatesyn --version)

# The reference leaves out scan_out, which scan insertion rewires.
$(EQUIV_DIR)/in/reference.v: $(EQUIV_DIR)/reference.sha256
	@mkdir -p $(@D)
	gatesyn ref --top rob $(addprefix --lib ,$(EQUIV_LIBS)) -G CHUNKS=$(CHUNKS) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/reference.findings -o $@ $(EQUIV_RTL_FILES)

# $(call equiv_job,GOLDEN,CANDIDATE,MODE KEYS,THREADS,WALL SECONDS): a job
# file on standard output for two designs in in/, with the golden's boxes.
# MODE KEYS names a variable of echo commands, one for each key of the mode.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/$(1)', 'in/$(1).boxes']"; \
  echo "  - ['in/$(2)', 'in/$(1).boxes']"; \
  echo "verilog_design1_top: 'rob'"; \
  echo "verilog_design2_top: 'rob'"; \
  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
  $($(3)) \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk_core', 'clk_ring']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(4)"; \
  echo "budget_wall_s: $(5)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
}
endef

EQUIV_MODE_KEYS = echo "mode: replace";

# The netlist is compared in functional mode, on a copy without scan_out.
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the resolved build folder with every input in in/.
equiv: $(EQUIV_DIR)/in/reference.v $(NETLIST)
	rm -rf $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/result.txt
	$(STRIP_SCAN_OUT) $(NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	@$(call equiv_job,reference.v,netlist.v,EQUIV_MODE_KEYS,$(EQUIV_THREADS),$(EQUIV_WALL_S)) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && \
	{ eqcheck --config job.yaml; status=$$?; } && \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt && exit $$status

# RESPIN PROOFS
# Each changed netlist is proved against the RTL with its own patches, in a
# folder of its own. The stages of the base synthesis do not lead to a
# patched reference, and without them the search found no relation between
# the registers (exit 2), so each proof first synthesizes its patched RTL
# and takes those stages as hints, from the high build alone, the build that
# A0 kept (tools/synth.tcl, SYNTH_ONE_BUILD).
#
# Unused spare cells stay in the netlist, unpaired. A free spare gate has
# its inputs on tie cells and its output open. A free spare flop has its D
# pin tied low and drives only the scan input of the next flop in its
# chain, which scan_en held at 0 deselects. No compared output, register or
# macro pin reads either, so the proof with free registers leaves them out
# instead of matching them. They are the whole difference between the two
# store counts in report.json.
EQUIV_ECO_DIR = $(ECO_DIR)/equiv

# The changes keep the spare flops' instance names, as the frozen base
# requires, so the proof reads a copy in which each used spare flop bears
# the name of its register (tools/spare_flop_names.py).
# $(call equiv_eco,NAME,RTL FOLDER,NETLIST)
define equiv_eco
+$(MAKE) --no-print-directory synth SYNTH_DIR=$(EQUIV_ECO_DIR)/synth/$(1) SYNTH_ONE_BUILD=1 \
    RTL_FILES="$(addprefix $(2)/,$(notdir $(RTL_FILES)))"
python3 tools/spare_flop_names.py --netlist $(3) --reference $(EQUIV_ECO_DIR)/synth/$(1)/rob.v \
    --output $(EQUIV_ECO_DIR)/$(1)_named.v
+$(MAKE) --no-print-directory equiv EQUIV_RTL=$(2) EQUIV_DIR=$(EQUIV_ECO_DIR)/$(1) NETLIST=$(EQUIV_ECO_DIR)/$(1)_named.v \
    EQUIV_HINTS=$(EQUIV_ECO_DIR)/synth/$(1)/stages EQUIV_THREADS=4 EQUIV_WALL_S=900
endef

.PHONY: equiv-alloc-guard equiv-retire-limit equiv-a1 equiv-respin

equiv-alloc-guard: $(ECO_DIR)/alloc_guard/rtl/rob.sv
	$(call equiv_eco,alloc_guard,$(ECO_DIR)/alloc_guard/rtl,$(ECO_DIR)/alloc_guard/$(DESIGN).v)

equiv-retire-limit: $(ECO_DIR)/retire_limit/rtl/rob.sv
	$(call equiv_eco,retire_limit,$(ECO_DIR)/retire_limit/rtl,$(ECO_DIR)/retire_limit/$(DESIGN).v)

equiv-a1: $(ECO_DIR)/rtl/rob.sv
	$(call equiv_eco,a1,$(ECO_DIR)/rtl,$(ECO_DIR)/a1/$(DESIGN).v)

equiv-respin: equiv-alloc-guard equiv-retire-limit equiv-a1
