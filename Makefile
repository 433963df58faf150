BUILD := build/rob
CHUNKS ?= 64
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: all synth floorplan place picture equiv clean FORCE

all: place

# DIGESTS
# A stage depends on a digest of its inputs' content, not on their dates. The
# digest file is rewritten only when the digest changes, so a checkout laid
# anew rebuilds nothing that is already in the build folder.
# $(1): input files, $(2): a command whose output joins the digest
define update_digest
@mkdir -p $(@D)
@{ sha256sum $(1); $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# STAGES
include tools/synth.mk
-include tools/pnr.mk
-include flow/flow.mk
include tools/equiv.mk

clean:
	rm -rf $(BUILD)
