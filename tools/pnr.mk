# LAYOUT TOOL
PNR = laypnr
PNR_VERSION = $(PNR) -version

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -no_splash -exit -log $(2) $(1) > /dev/null
