# LAYOUT TOOL
PNR = laypnr
PNR_VERSION = $(PNR) -version

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -no_splash -exit -log $(2) $(1) > /dev/null

# CLOCK TREE OPTIONS
# laypnr's tree builder spends skew on timing unless its own -max_skew
# bounds it. -max_sink_slew holds the slew at the register pins.
CTS_OPTIONS = -max_skew 40 -max_sink_slew 50
export CTS_OPTIONS
