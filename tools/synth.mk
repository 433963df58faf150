SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rob.v
SYNTH_SDC := constraints/rob_func.sdc

ASAP7 := $(FLOW_HOME)/platforms/asap7
SYNTH_LIBS := $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
              $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
              $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
              $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(ASAP7)/lef/fakeregfile_64x64.lef

SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS)

SYNTH_ONE_BUILD ?= 0
export SYNTH_DIR SYNTH_SDC SYNTH_LIBS SYNTH_LEFS RTL_FILES CHUNKS SYNTH_ONE_BUILD

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_digest,$(SYNTH_INPUTS),echo CHUNKS=$(CHUNKS) SYNTH_ONE_BUILD=$(SYNTH_ONE_BUILD); gatesyn --version)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.txt
