# LAYOUT TOOL
PNR = laypnr
PNR_VERSION = $(PNR) -version$(if $(REPAIR_OPTIONS),; echo $(REPAIR_OPTIONS))

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -no_splash -exit -log $(2) $(1) > /dev/null

# CLOCK TREE OPTIONS
# laypnr's tree builder spends skew on timing unless its own -max_skew
# bounds it. -max_sink_slew holds the slew at the register pins.
CTS_OPTIONS = -max_skew 40 -max_sink_slew 50
export CTS_OPTIONS

# REPAIR OPTIONS
# At 0.833 ns laypnr's setup repair stops where it judges a further step of
# area for period too dear (RSZ-9933), with the clock still missed. B0 lets
# it trade more area and go on with the ends that are within reach.
ifeq ($(REVISION),b0)
REPAIR_OPTIONS = -area_per_period 20 -close_reachable 1 -effort high
export REPAIR_OPTIONS
endif
