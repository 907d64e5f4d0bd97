UNITS_OUT := build/units
UNITS_SEED ?= 1
UNITS_TIMEOUT ?= 300
VERILATOR ?= verilator

UNIT_TESTS := model packer unpacker part

UNIT_LIST_model := tb/model_test.f
UNIT_TOP_model := sre_model_test
UNIT_PASS_model := MODEL PASS

UNIT_LIST_packer := tb/unit/packer.f
UNIT_TOP_packer := sre_packer_tb
UNIT_PASS_packer := BENCH PASS

UNIT_LIST_unpacker := tb/unit/unpacker.f
UNIT_TOP_unpacker := sre_unpacker_tb
UNIT_PASS_unpacker := BENCH PASS

UNIT_LIST_part := tb/unit/part.f
UNIT_TOP_part := sre_part_tb
UNIT_PASS_part := BENCH PASS

# the model package widens values on assignment, which Verilator's lint stops on
UNIT_LINT_model := -Wno-WIDTHEXPAND
# the partition bench leaves sp_key open and takes its clock period from a plusarg
UNIT_LINT_part := -Wno-WIDTHEXPAND -Wno-PINMISSING -Wno-ZERODLY

# $(call unit_verdict,test,runner,log,start time): exit code in $$code
unit_verdict = \
  seconds=$$(awk -v start=$(4) -v now=$$(date +%s.%N) 'BEGIN { print now - start }'); \
  if [ $$code -eq 0 ] && grep -qx '$(UNIT_PASS_$(1))' $(3) && ! grep -q 'FAIL' $(3); then \
    echo pass > $(3:.log=.status); printf 'units: %-9s %-10s pass (%.1f s)\n' $(1) $(2) $$seconds; \
  else \
    echo fail > $(3:.log=.status); printf 'units: %-9s %-10s FAIL (exit %s, %.1f s, see %s)\n' $(1) $(2) $$code $$seconds $(3); \
  fi

UNIT_STATUS := $(foreach test,$(UNIT_TESTS),$(UNITS_OUT)/$(test)-sim.status $(UNITS_OUT)/$(test)-verilator.status)

.PHONY: units

# each Verilator build takes four jobs, so the runs go one at a time
.NOTPARALLEL: units

$(UNITS_OUT)/%-sim.status: FORCE
	@mkdir -p $(UNITS_OUT)
	@start=$$(date +%s.%N); \
	timeout $(UNITS_TIMEOUT) $(call simulate,$(UNIT_LIST_$*),$(UNIT_TOP_$*),$(UNITS_SEED)) \
	  > $(UNITS_OUT)/$*-sim.log 2>&1; code=$$?; \
	$(call unit_verdict,$*,simulator,$(UNITS_OUT)/$*-sim.log,$$start)

# the build is not timed, only the run
$(UNITS_OUT)/%-verilator.status: FORCE
	@mkdir -p $(UNITS_OUT)
	@rm -rf $(UNITS_OUT)/$*-verilator.status $(UNITS_OUT)/$*-obj/V$(UNIT_TOP_$*)
	@if ! $(VERILATOR) --binary --timing -j 4 $(UNIT_LINT_$*) -f $(UNIT_LIST_$*) --top-module $(UNIT_TOP_$*) \
	  -Mdir $(UNITS_OUT)/$*-obj > $(UNITS_OUT)/$*-build.log 2>&1; then \
	  echo fail > $@; echo "units: $* does not build in Verilator, see $(UNITS_OUT)/$*-build.log"; exit 0; fi
	@start=$$(date +%s.%N); \
	timeout $(UNITS_TIMEOUT) $(UNITS_OUT)/$*-obj/V$(UNIT_TOP_$*) +verilator+seed+$(UNITS_SEED) \
	  +verilator+error+limit+100 > $(UNITS_OUT)/$*-verilator.log 2>&1; code=$$?; \
	$(call unit_verdict,$*,verilator,$(UNITS_OUT)/$*-verilator.log,$$start)

units: $(UNIT_STATUS)
	@failed=0; \
	for status in $(UNIT_STATUS); do \
	  [ "$$(cat $$status 2>/dev/null)" = pass ] || failed=$$((failed + 1)); \
	done; \
	echo "units: $$(( $(words $(UNIT_STATUS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
