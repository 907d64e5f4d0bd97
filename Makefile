SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

# slow corner Liberty of the given threshold flavours (RVT LVT SLVT), then the SRAM, whose time unit differs
slow_libs = $(foreach vt,$(1),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(ASAP7_LIB)/fakeram_256x64.lib

# A stage is redone when the content of its inputs changes, not their dates: it depends on a stamp that holds
# the sha256 of its input files and settings, and the stamp is rewritten only when that list differs.
# $(call stamp,stamp file,input files,settings)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

# $(call timed,log file,command): the command's output goes to the log, its wall time to LOG.time
timed = mkdir -p $(dir $(1)) && start=$$(date +%s) && { $(2); } > $(1) 2>&1; status=$$?; \
  echo "$$(( $$(date +%s) - start )) s" > $(1).time; \
  if [ $$status -ne 0 ]; then tail -20 $(1); exit $$status; fi

include flow/sre_part/block.mk
-include flow/sre_top/block.mk
-include $(wildcard mk/*.mk)
