# MUTANT PROOFS
# Each survivor of sign-off's mutant draw is offered to a proof that no port
# can show it: its RTL, written by scripts/mutant_copy.py from the site of
# the mutant report, against the synthesized base netlist, both after the
# reset. make equiv proves that netlist equal to the base RTL, so a pass of
# both would put the mutant's RTL equal to the base RTL. Only exit 0 counts.
#
# The job differs from the netlist proof in three keys. Mode reset compares
# the two designs from the end of a reset of both domains, since a mutant
# may differ in states that no reset leads to. Registers that no reset sets
# power up alike in both designs (unset_registers: coupled), as they are the
# same flops. A clock gate stands for the enable of its registers
# (clock_gates: as_enables), so a gate held open is judged by what its
# registers load, not by its enable pin.
MUTANT_DIR = $(BUILD)/mutants
MUTANT_SITES := tests/cases/mutant_sites.tsv
MUTANT_SURVIVORS := 2 5 7 18 90 93 98 102
MUTANT_KILLED := 3
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 900
MUTANT_MODE_KEYS = echo "mode: reset"; echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; echo "reset_cycles: 8"; \
    echo "unset_registers: coupled"; echo "clock_gates: as_enables";

.PHONY: mutant-proofs mutant-proof-selftest

# Every survivor in turn, then the self-test. It passes only when every
# survivor is proved (exit 0), which none is yet (run 013).
mutant-proofs:
	@failed=""; \
	for number in $(MUTANT_SURVIVORS); do \
	    $(MAKE) --no-print-directory mutant-proof-$$number || failed="$$failed $$number"; \
	done; \
	$(MAKE) --no-print-directory mutant-proof-selftest || failed="$$failed selftest"; \
	cat $(addsuffix /result.txt,$(addprefix $(MUTANT_DIR)/,$(MUTANT_SURVIVORS))); \
	if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

# A mutant that the bench kills must come out as a difference (exit 1).
mutant-proof-selftest:
	-@$(MAKE) --no-print-directory mutant-proof-$(MUTANT_KILLED)
	@grep -q '^mutant $(MUTANT_KILLED): eqcheck exit 1 ' $(MUTANT_DIR)/$(MUTANT_KILLED)/result.txt || \
	  { echo "the proof did not find mutant $(MUTANT_KILLED), which the bench kills"; exit 1; }
	@echo "the proof finds mutant $(MUTANT_KILLED) as a difference, as expected"

mutant-proof-%: $(SYNTH_NETLIST) FORCE
	rm -rf $(MUTANT_DIR)/$*
	python3 scripts/mutant_copy.py --sites $(MUTANT_SITES) --number $* --rtl rtl --output $(MUTANT_DIR)/$*/rtl
	@mkdir -p $(MUTANT_DIR)/$*/in
	gatesyn ref --top rob $(addprefix --lib ,$(SYNTH_LIBS)) -G CHUNKS=$(CHUNKS) --remove-port scan_out \
	    -o $(MUTANT_DIR)/$*/in/mutant.v $(addprefix $(MUTANT_DIR)/$*/rtl/,$(notdir $(RTL_FILES))) \
	    > $(MUTANT_DIR)/$*/reference.log 2>&1 || { tail -5 $(MUTANT_DIR)/$*/reference.log; exit 1; }
	$(STRIP_SCAN_OUT) $(SYNTH_NETLIST) > $(MUTANT_DIR)/$*/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(MUTANT_DIR)/$*/in/stages
	@$(call equiv_job,mutant.v,netlist.v,MUTANT_MODE_KEYS,$(MUTANT_THREADS),$(MUTANT_WALL_S)) > $(MUTANT_DIR)/$*/job.yaml
	cd $$(realpath $(MUTANT_DIR)/$*) && start=$$(date +%s) && \
	{ eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	echo "mutant $*: eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt && \
	grep -h 'Verdict' eqcheck.log | tail -1 && exit $$status
