SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?= --record
RELEASE_FLAGS ?= --release

# The partition's run goes beside the top's layout (TOP_CPUS), and the top's beside the own checks (CHECKS_CPUS).
SIGNOFF_PART_JOBS ?= 2
SIGNOFF_PART_CPUS ?= 0-1
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_TOP_CPUS ?= 0-11

.PHONY: signoff release signoff-part signoff-top signoff-own-checks signoff-verdicts

# one level's run, its log and its verdict line beside its --out folder, which the run empties first
# The top's levels check looks for the partition's run under build/signoff, so a whole run keeps SIGNOFF_OUT there.
# $(call signoff_level,level,jobs,cpus,flags)
signoff_level = mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$(1).verdict && \
  start=$$(date +%s); \
  taskset -c $(3) signoff run signoff/$(1).toml -j $(2) $(4) --out $(SIGNOFF_OUT)/$(1) \
    > $(SIGNOFF_OUT)/$(1).log 2>&1; \
  status=$$?; \
  echo "$$(( $$(date +%s) - start )) s" > $(SIGNOFF_OUT)/$(1).time; \
  grep '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log | tail -1 > $(SIGNOFF_OUT)/$(1).verdict; \
  echo "$(1): $$(cat $(SIGNOFF_OUT)/$(1).verdict) ($$(cat $(SIGNOFF_OUT)/$(1).time))"; \
  exit $$status

signoff-part: $(PART_BUILD)/final.gds $(PART_VIEWS)
	@$(call signoff_level,sre_part,$(SIGNOFF_PART_JOBS),$(SIGNOFF_PART_CPUS),$(SIGNOFF_FLAGS))

signoff-top: $(TOP_BUILD)/final.gds
	@$(call signoff_level,sre_top,$(SIGNOFF_TOP_JOBS),$(SIGNOFF_TOP_CPUS),$(SIGNOFF_FLAGS))

signoff-own-checks:
	@rm -f $(SIGNOFF_OUT)/own-checks.status
	@mkdir -p $(SIGNOFF_OUT) && $(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own-checks.log 2>&1; \
	echo $$? > $(SIGNOFF_OUT)/own-checks.exit
	@if [ "$$(cat $(SIGNOFF_OUT)/own-checks.exit)" = 0 ]; then echo pass; else echo FAIL; fi \
	  > $(SIGNOFF_OUT)/own-checks.status
	@echo "own-checks: $$(cat $(SIGNOFF_OUT)/own-checks.status), see $(SIGNOFF_OUT)/own-checks.log"
	@[ "$$(cat $(SIGNOFF_OUT)/own-checks.status)" = pass ]

# A level without a verdict line did not run to its end, and fails like any verdict but SIGNOFF PASS.
signoff-verdicts:
	@failed=0; \
	for level in sre_part sre_top; do \
	  verdict=$$(cat $(SIGNOFF_OUT)/$$level.verdict 2>/dev/null); \
	  echo "$$level: $${verdict:-no verdict, see $(SIGNOFF_OUT)/$$level.log}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1 ;; esac; \
	done; \
	if [ -n "$(SIGNOFF_WITH_OWN_CHECKS)" ]; then \
	  own=$$(cat $(SIGNOFF_OUT)/own-checks.status 2>/dev/null || echo "not run"); \
	  grep -h ': \(pass\|FAIL\) (' $(SIGNOFF_OUT)/own-checks.log 2>/dev/null; \
	  echo "own-checks: $$own"; \
	  [ "$$own" = pass ] || failed=1; \
	fi; \
	exit $$failed

# The partition's layout and views come first. Its sign-off then runs beside the top's layout, which needs only
# those views and its GDS. The own checks start on the finished layouts, and the top's sign-off waits for the
# partition's run, which its levels check reads. A level that fails leaves the other to run, and the verdicts
# decide.
signoff:
	@rm -f $(addprefix $(SIGNOFF_OUT)/,sre_part.verdict sre_top.verdict own-checks.status)
	@$(MAKE) --no-print-directory final-part gds-part abstract-part
	@$(MAKE) --no-print-directory signoff-part & part=$$!; \
	if $(MAKE) --no-print-directory gds-top; then \
	  $(MAKE) --no-print-directory signoff-own-checks & own=$$!; \
	  wait $$part; \
	  $(MAKE) --no-print-directory signoff-top; \
	  wait $$own; \
	else \
	  echo "sre_top: the layout failed, so neither its sign-off nor the own checks ran"; \
	  wait $$part; \
	fi; \
	$(MAKE) --no-print-directory signoff-verdicts SIGNOFF_WITH_OWN_CHECKS=1

# release bars at both levels, the partition first, since the top's levels check reads its run
release:
	@rm -f $(addprefix $(SIGNOFF_OUT)/,sre_part.verdict sre_top.verdict)
	@$(MAKE) --no-print-directory final-part gds-part abstract-part gds-top
	@$(MAKE) --no-print-directory signoff-part SIGNOFF_FLAGS='$(RELEASE_FLAGS)'; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_FLAGS='$(RELEASE_FLAGS)'; \
	$(MAKE) --no-print-directory signoff-verdicts
