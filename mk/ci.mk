CI_OUT := build/ci
CI_LEVELS := sre_part sre_top

# bench checks of each level, with coverage and mutants
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-bench ci-units ci-flow-part ci-flow-top ci-checks ci-summary

$(CI_OUT)/bench-%.status: FORCE
	@mkdir -p $(CI_OUT)
	@if signoff run signoff/$*.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bench-$* > $(CI_OUT)/bench-$*.log 2>&1; \
	then echo pass > $@; else echo fail > $@; fi
	@tail -3 $(CI_OUT)/bench-$*.log

ci-bench: $(addprefix $(CI_OUT)/bench-,$(addsuffix .status,$(CI_LEVELS)))

$(CI_OUT)/units.status: FORCE
	@mkdir -p $(CI_OUT)
	@if $(MAKE) --no-print-directory units > $(CI_OUT)/units.log 2>&1; then echo pass > $@; else echo fail > $@; fi
	@tail -3 $(CI_OUT)/units.log

ci-units: $(CI_OUT)/units.status

# each level's flow as far as it goes, its floorplan check, its early sign-off and the equivalence of its last
# netlist with the RTL
CI_PART_TARGETS ?= route-part final-part gds-part abstract-part floorplan-check-part signoff-early-part lec-part \
  flow-check-part
CI_TOP_TARGETS ?= route-top eco-top final-top gds-top floorplan-check-top early-top lec-top flow-check-top

$(CI_OUT)/flow-part.status: FORCE
	@mkdir -p $(CI_OUT)
	@if $(MAKE) --no-print-directory $(CI_PART_TARGETS) FLOW_CHECK_CPUS=$(PART_CPUS) > $(CI_OUT)/flow-part.log 2>&1; \
	then echo pass > $@; else echo fail > $@; fi
	@tail -3 $(CI_OUT)/flow-part.log

# the top needs the partition's views, so it follows the partition
$(CI_OUT)/flow-top.status: $(CI_OUT)/flow-part.status
	@if $(MAKE) --no-print-directory $(CI_TOP_TARGETS) FLOW_CHECK_CPUS=$(TOP_CPUS) > $(CI_OUT)/flow-top.log 2>&1; \
	then echo pass > $@; else echo fail > $@; fi
	@tail -3 $(CI_OUT)/flow-top.log

ci-flow-part: $(CI_OUT)/flow-part.status
ci-flow-top: $(CI_OUT)/flow-top.status

# own checks on the layouts that the flows left, and each check's bad inputs
CI_CHECK_TARGETS ?= gate-tests reset-gate-final async-reset-query async-reset-demo flow-check-demos vt-share utilization \
  clamp-check

$(CI_OUT)/checks.status: $(CI_OUT)/flow-top.status
	@if $(MAKE) --no-print-directory -k $(CI_CHECK_TARGETS) > $(CI_OUT)/checks.log 2>&1; \
	then echo pass > $@; else echo fail > $@; fi
	@tail -3 $(CI_OUT)/checks.log

ci-checks: $(CI_OUT)/checks.status

CI_STEPS := $(addprefix bench-,$(CI_LEVELS)) units flow-part flow-top checks

ci: ci-bench ci-units ci-flow-part ci-flow-top ci-checks
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_OUT)/$$step.status 2>/dev/null || echo fail); \
	  echo "$$step: $$result"; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
