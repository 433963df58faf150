# NETLIST SIMULATION
# The placed netlist is simulated unless NETLIST is given on the command line.
SIM_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/place/rob.v)
SIM_STAGE := $(notdir $(patsubst %/,%,$(dir $(SIM_NETLIST))))
SIM_DIR ?= $(BUILD)/netsim/$(SIM_STAGE)
SCAN_REPORT ?= $(BUILD)/place/reports/scan_chains.rpt
SELFTEST_DIR := $(BUILD)/netsim/selftest

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
SIM_MODELS := $(CELL_MODELS) sim/fakeregfile_64x64.sv

SIMULATE := poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

# The kit's simulation models cover the RVT cells only. The LVT and SLVT cells
# have the same functions, so the copy that is simulated names them as RVT.
$(SIM_DIR)/rob.v: $(SIM_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $< > $@

# SCAN SHIFT
scan-shift: $(SIM_DIR)/rob.v
	printf '%s\n' $(SIM_MODELS) $(SIM_DIR)/rob.v tb/scan_shift_tb.sv > $(SIM_DIR)/scan_shift.f
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --report $(SCAN_REPORT) --work $(SIM_DIR) \
	    --simulator "$(SIMULATE) -f $(SIM_DIR)/scan_shift.f --top scan_shift_tb -f {plusargs}"

# The first flops of two chains of equal length trade their scan inputs, and the
# ring chain loses its first flop. Each run must fail on the damaged chains alone.
scan-shift-selftest: $(SIM_NETLIST)
	python3 scripts/damage_netlist.py --netlist $(SIM_NETLIST) --report $(SCAN_REPORT) \
	    --swap-chains 3 4 --output $(SELFTEST_DIR)/swap.v
	python3 scripts/damage_netlist.py --netlist $(SIM_NETLIST) --report $(SCAN_REPORT) \
	    --skip-flop 16 --output $(SELFTEST_DIR)/skip.v
	@for case in "swap 3 4" "skip 16"; do \
	    set -- $$case; fault=$$1; shift; \
	    log=$(SELFTEST_DIR)/$$fault/make.log; mkdir -p $(SELFTEST_DIR)/$$fault; \
	    if $(MAKE) --no-print-directory scan-shift NETLIST=$(SELFTEST_DIR)/$$fault.v \
	        SCAN_REPORT=$(SCAN_REPORT) SIM_DIR=$(SELFTEST_DIR)/$$fault > $$log 2>&1; then \
	        echo "scan shift passed the $$fault netlist, see $$log"; exit 1; fi; \
	    failed=$$(awk '$$NF == "FAIL" && $$1 ~ /^[0-9]+$$/ {printf "%s ", $$1}' $$log); \
	    if [ "$$failed" != "$$* " ]; then \
	        echo "scan shift failed chains '$$failed' on the $$fault netlist, expected '$$* ', see $$log"; exit 1; fi; \
	    echo "scan shift rejects the $$fault netlist on chains $$*"; \
	done

# RESET X CHECK
# The width of disp_tag follows the chunk count, so it is read off the netlist.
xcheck: $(SIM_DIR)/rob.v
	printf '%s\n' $(SIM_MODELS) $(SIM_DIR)/rob.v tb/reset_xcheck_tb.sv > $(SIM_DIR)/xcheck.f
	@msb=$$(sed -nE 's/^\s*output\s+\[([0-9]+):0\]\s+disp_tag\s*;.*/\1/p' $(SIM_DIR)/rob.v); \
	if [ -z "$$msb" ]; then echo "reset X check: FAIL, no disp_tag port in $(SIM_NETLIST)"; exit 1; fi; \
	timeout 900 $(SIMULATE) -f $(SIM_DIR)/xcheck.f --top reset_xcheck_tb -G CHUNK_BITS=$$((msb + 1)) \
	    > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	tail -n 4 $(SIM_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -qx "reset X check passed" $(SIM_DIR)/xcheck.log; then \
	    echo "reset X check: FAIL (exit $$status), see $(SIM_DIR)/xcheck.log"; exit 1; fi

# The register of rcv_valid loses its clear, and the run must name it alone.
xcheck-selftest: $(SIM_NETLIST)
	python3 scripts/damage_netlist.py --netlist $(SIM_NETLIST) --drop-clear rcv_valid \
	    --clear-source u_rst_core.pipe_stage2 --output $(SELFTEST_DIR)/clear.v
	@log=$(SELFTEST_DIR)/clear/make.log; mkdir -p $(SELFTEST_DIR)/clear; \
	if $(MAKE) --no-print-directory xcheck NETLIST=$(SELFTEST_DIR)/clear.v \
	    SIM_DIR=$(SELFTEST_DIR)/clear > $$log 2>&1; then \
	    echo "reset X check passed the clear netlist, see $$log"; exit 1; fi; \
	named=$$(grep -o '[a-z_]* is unknown' $(SELFTEST_DIR)/clear/xcheck.log | sort -u | tr '\n' ' '); \
	if [ "$$named" != "rcv_valid is unknown " ]; then \
	    echo "reset X check named '$$named' on the clear netlist, see $$log"; exit 1; fi; \
	echo "reset X check rejects the clear netlist on rcv_valid"
