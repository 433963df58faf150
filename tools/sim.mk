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

# RESPIN A1 BENCH
# The A1 bench runs on the patched RTL, on a netlist given as NETLIST, and in
# Verilator as sign-off runs it. Each run has its own log, and passes when the
# simulator exits 0 and the log holds BENCH PASS and no BENCH FAIL.
include eco/bench.mk

BENCH_A1_RUNS ?= workload mispredict recovery exception pool pcread ring core_reset ring_reset crossing \
	guard limit random.1 random.2
BENCH_A1_RTL_FILES = $(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL_FILES)))
BENCH_A1_NET_DIR = $(BENCH_A1_DIR)/netlist/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))
BENCH_A1_VERILATOR = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4

.PHONY: bench-a1 bench-a1-netlist bench-a1-verilator bench-a1-selftest

# $(call bench_a1_check,RUN,LOG,STATUS)
define bench_a1_check
if [ $(3) -eq 0 ] && grep -qx "BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2); then \
    echo "$(1): PASS"; \
else \
    echo "$(1): FAIL (exit $(3)), see $(2)"; grep -m 3 "^ERROR" $(2); failed="$$failed $(1)"; \
fi; \
grep -h -e "^FIGURE [a-z_]*rate" -e "^retire " -e "^CONTROL writes" -e "^offers checked" $(2) | sed 's/^/    /'
endef

# $(call bench_a1_poppy,FOLDER,DESIGN FILES)
define bench_a1_poppy
@mkdir -p $(1)
@printf '%s\n' $(SIM_MODELS) $(2) $(BENCH_A1_FILES) > $(1)/bench.f
@failed=""; \
for run in $(BENCH_A1_RUNS); do \
    test=$${run%.*}; seed=$${run#*.}; [ "$$seed" = "$$run" ] && seed=1; \
    timeout 900 $(SIMULATE) -f $(1)/bench.f --top rob_tb +test=$$test +seed=$$seed > $(1)/$$run.log 2>&1; \
    status=$$?; \
    $(call bench_a1_check,$$run,$(1)/$$run.log,$$status); \
done; \
if [ -n "$$failed" ]; then echo "A1 bench in $(1): FAIL ($$failed )"; exit 1; fi; \
echo "A1 bench in $(1): PASS"
endef

bench-a1: $(ECO_DIR)/rtl/rob.sv $(BENCH_A1_FILES)
	$(call bench_a1_poppy,$(BENCH_A1_DIR)/rtl,$(BENCH_A1_RTL_FILES))

# The routed netlist of the respin is built by its own layout run, so it is
# never a prerequisite here.
bench-a1-netlist: $(BENCH_A1_FILES)
	@test -n "$(NETLIST)" || { echo "A1 bench: give the netlist as NETLIST=FILE"; exit 1; }
	@test -f "$(NETLIST)" || { echo "A1 bench: FAIL, no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(BENCH_A1_NET_DIR)
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(NETLIST) > $(BENCH_A1_NET_DIR)/rob.v
	$(call bench_a1_poppy,$(BENCH_A1_NET_DIR),$(BENCH_A1_NET_DIR)/rob.v)

bench-a1-verilator: $(ECO_DIR)/rtl/rob.sv $(BENCH_A1_FILES)
	@mkdir -p $(BENCH_A1_DIR)/verilator
	$(BENCH_A1_VERILATOR) --top-module rob_tb --Mdir $(BENCH_A1_DIR)/verilator/obj $(addprefix -v ,$(CELL_MODELS)) \
	    sim/fakeregfile_64x64.sv $(BENCH_A1_RTL_FILES) $(BENCH_A1_FILES) > $(BENCH_A1_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(BENCH_A1_DIR)/verilator/build.log; exit 1; }
	@failed=""; \
	for run in $(BENCH_A1_RUNS); do \
	    test=$${run%.*}; seed=$${run#*.}; [ "$$seed" = "$$run" ] && seed=1; \
	    log=$(BENCH_A1_DIR)/verilator/$$run.log; \
	    timeout 300 $(BENCH_A1_DIR)/verilator/obj/Vrob_tb +test=$$test +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    $(call bench_a1_check,$$run,$$log,$$status); \
	done; \
	if [ -n "$$failed" ]; then echo "A1 bench in Verilator: FAIL ($$failed )"; exit 1; fi; \
	echo "A1 bench in Verilator: PASS"

# The base RTL has neither change, so the guard and limit runs must fail on
# the rules of the respin: the offer that the guard gives and the retire that
# the pick gives.
bench-a1-selftest: $(BENCH_A1_FILES)
	@mkdir -p $(BENCH_A1_DIR)/selftest
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_A1_FILES) > $(BENCH_A1_DIR)/selftest/bench.f
	@for case in "guard:the allocation guard gives" "limit:retire does not match the pick"; do \
	    test=$${case%%:*}; rule=$${case#*:}; log=$(BENCH_A1_DIR)/selftest/$$test.log; \
	    timeout 900 $(SIMULATE) -f $(BENCH_A1_DIR)/selftest/bench.f --top rob_tb +test=$$test > $$log 2>&1; \
	    if grep -qx "BENCH PASS" $$log || ! grep -q "BENCH FAIL" $$log; then \
	        echo "A1 bench: the $$test run did not fail on the base RTL, see $$log"; exit 1; fi; \
	    if ! grep -q "^ERROR.*$$rule" $$log; then \
	        echo "A1 bench: the $$test run failed on the base RTL, but not on '$$rule', see $$log"; exit 1; fi; \
	    echo "A1 bench rejects the base RTL in the $$test run: $$(grep -m 1 "^ERROR.*$$rule" $$log)"; \
	done

# B0 RING PHASES
# Each half period is rounded to 1 ps, so 0.833 ns runs as 0.834 ns and a ring
# edge moves 4 ps a ring cycle against the core clock. The reset and crossing
# runs are repeated at the ends of the 1% window that the simulator runs
# exactly: 0.840 ns (40 ps a ring cycle) and 0.826 ns (44 ps). A period such
# as 0.841 ns would run as 0.842 ns, outside the window.
BENCH_B0_RUNS ?= core_reset ring_reset crossing ring
BENCH_B0_PERIODS ?= 0.840 0.826
BENCH_B0_DIR = $(BENCH_A1_DIR)/b0_phases
RING_PHASES = python3 -B scripts/ring_phases.py --bench $(BENCH_A1_DIR)/tb/rob_tb.sv --precision-ps 1

.PHONY: bench-b0-phases bench-b0-phases-selftest

# $(call bench_b0_logs,FOLDER,PERIODS)
bench_b0_logs = $(foreach period,$(2),$(foreach run,$(BENCH_B0_RUNS),$(1)/$(run).$(period).log))

# $(call bench_b0_poppy,FOLDER,PERIODS)
define bench_b0_poppy
mkdir -p $(1); \
printf '%s\n' $(SIM_MODELS) $(BENCH_A1_RTL_FILES) $(BENCH_A1_FILES) > $(1)/bench.f; \
for period in $(2); do \
    for run in $(BENCH_B0_RUNS); do \
        test=$${run%.*}; seed=$${run#*.}; [ "$$seed" = "$$run" ] && seed=1; \
        log=$(1)/$$run.$$period.log; \
        timeout 900 $(SIMULATE) -f $(1)/bench.f --top rob_tb +test=$$test +seed=$$seed +period_ns=$$period \
            > $$log 2>&1; \
        status=$$?; \
        $(call bench_a1_check,$$run at $$period ns,$$log,$$status); \
    done; \
done
endef

bench-b0-phases: $(ECO_DIR)/rtl/rob.sv $(BENCH_A1_FILES)
	@failed=""; \
	$(call bench_b0_poppy,$(BENCH_B0_DIR),$(BENCH_B0_PERIODS)); \
	$(RING_PHASES) $(call bench_b0_logs,$(BENCH_B0_DIR),$(BENCH_B0_PERIODS)) || failed="$$failed phases"; \
	if [ -n "$$failed" ]; then echo "B0 bench phases: FAIL ($$failed )"; exit 1; fi; \
	echo "B0 bench phases: PASS"

# At 0.833 ns the two reset runs end before a 4 ps drift sweeps the core
# period, while the crossing and ring runs are long enough to sweep it. The
# runs must pass the bench, so that the phases alone fail the check.
bench-b0-phases-selftest: $(ECO_DIR)/rtl/rob.sv $(BENCH_A1_FILES)
	@failed=""; \
	$(call bench_b0_poppy,$(BENCH_B0_DIR)/selftest,0.833); \
	if [ -n "$$failed" ]; then echo "B0 bench phases: the 0.833 ns runs failed the bench ($$failed )"; exit 1; fi; \
	log=$(BENCH_B0_DIR)/selftest/phases.log; \
	if $(RING_PHASES) $(call bench_b0_logs,$(BENCH_B0_DIR)/selftest,0.833) > $$log 2>&1; then \
	    echo "ring phase check passed the 0.833 ns runs, see $$log"; exit 1; fi; \
	named=$$(sed -n 's/^FAIL \([a-z_.]*\) at .*/\1/p' $$log | tr '\n' ' '); \
	if [ "$$named" != "core_reset ring_reset " ]; then \
	    echo "ring phase check failed '$$named' at 0.833 ns, expected 'core_reset ring_reset ', see $$log"; exit 1; fi; \
	grep '^FAIL' $$log | sed 's/^FAIL /    /'; \
	echo "ring phase check rejects the 0.833 ns runs of core_reset and ring_reset"
