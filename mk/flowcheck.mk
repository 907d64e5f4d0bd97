FLOW_CHECK_OUT ?= build/scan/flow
FLOW_CHECK_CPUS ?= 13-14
FLOW_CHECK_THREADS ?= 2

# the stage read for slack and figures, and the last stage that ran the detailed router
FLOW_CHECK_PART_STAGE ?= final
FLOW_CHECK_PART_ROUTE ?= 6_eco
FLOW_CHECK_PART_TIMING ?= $(PART_BUILD)/reports/$(FLOW_CHECK_PART_STAGE).rpt
FLOW_CHECK_PART_LOGS ?= $(PART_BUILD)/logs/7_final.log $(PART_BUILD)/logs/6_route.log
# the six SRAM clock pins, hung off the tree 35 to 45 ps early and moved by up to 5 ps in extraction
FLOW_CHECK_PART_CLOCKS ?= --clock-report $(PART_BUILD)/reports/$(FLOW_CHECK_PART_ROUTE)_clock.rpt --macro-clocks 6 \
  --macro-early 30 50
FLOW_CHECK_TOP_STAGE ?= final
FLOW_CHECK_TOP_ROUTE ?= 6_eco
FLOW_CHECK_TOP_TIMING ?= $(TOP_BUILD)/reports/final.rpt $(TOP_BUILD)/reports/final_fast.rpt
FLOW_CHECK_TOP_LOGS ?= $(TOP_BUILD)/logs/7_final.log $(TOP_BUILD)/logs/7_final_fast.log $(TOP_BUILD)/logs/6_vt.log \
  $(TOP_BUILD)/logs/6_route.log

# The stage reports lack the untimed endpoints, unrouted nets, open supplies and macro faults. Until the flow's
# last stage writes them with scripts/report_flow_checks.tcl, they are written here from its saved database.
FLOW_CHECK_PART_FIGURES ?= $(FLOW_CHECK_OUT)/sre_part/$(FLOW_CHECK_PART_STAGE)_checks.rpt
FLOW_CHECK_TOP_FIGURES ?= $(FLOW_CHECK_OUT)/sre_top/$(FLOW_CHECK_TOP_STAGE)_checks.rpt

.PHONY: flow-check-part flow-check-top flow-check-demos

FLOW_CHECK_SCRIPTS := scripts/report_flow_checks.tcl scripts/flow_checks_stage.tcl

$(FLOW_CHECK_OUT)/sre_part/%_checks.rpt: $(PART_BUILD)/%.def $(FLOW_CHECK_SCRIPTS)
	@$(call timed,$(@D)/$*_checks.log,$(PART_ENV) FLOW_THREADS=$(FLOW_CHECK_THREADS) FLOW_STAGE=$* \
	  FLOW_CHECK_OUT=$(@D) $(call place_and_route,scripts/flow_checks_stage.tcl,$(FLOW_CHECK_CPUS)))

$(FLOW_CHECK_OUT)/sre_top/%_checks.rpt: $(TOP_BUILD)/%.def $(FLOW_CHECK_SCRIPTS)
	@$(call timed,$(@D)/$*_checks.log,$(TOP_ENV) FLOW_THREADS=$(FLOW_CHECK_THREADS) FLOW_STAGE=$* \
	  FLOW_CHECK_OUT=$(@D) $(call place_and_route,scripts/flow_checks_stage.tcl,$(FLOW_CHECK_CPUS)))

# $(call flow_check,level,build,stage,timing reports,figures,logs,route stage[,more options])
flow_check = python3 scripts/check_flow.py --level $(1) --build $(2) --stage $(3) $(addprefix --timing ,$(4)) \
  --figures $(5) --drc $(2)/reports/$(7)_drc.rpt --route-log $(2)/logs/$(7).log $(addprefix --log ,$(6)) $(8)

flow-check-part: $(FLOW_CHECK_PART_FIGURES)
	@$(call flow_check,sre_part,$(PART_BUILD),$(FLOW_CHECK_PART_STAGE),$(FLOW_CHECK_PART_TIMING),$\
	  $(FLOW_CHECK_PART_FIGURES),$(FLOW_CHECK_PART_LOGS),$(FLOW_CHECK_PART_ROUTE),$(FLOW_CHECK_PART_CLOCKS))

flow-check-top: $(FLOW_CHECK_TOP_FIGURES)
	@$(call flow_check,sre_top,$(TOP_BUILD),$(FLOW_CHECK_TOP_STAGE),$(FLOW_CHECK_TOP_TIMING),$\
	  $(FLOW_CHECK_TOP_FIGURES),$(FLOW_CHECK_TOP_LOGS),$(FLOW_CHECK_TOP_ROUTE))

# Each class of finding once, on copies of the partition's reports with one fault, or on its saved database
# with one fault made in memory before the figures are written. The target fails if any of these passes.
FLOW_DEMOS := $(FLOW_CHECK_OUT)/demos
FLOW_DEMO_STAGE := $(FLOW_CHECK_PART_STAGE)
FLOW_DEMO_FAULTS := unconstrained unmatched unrouted supply macros
FLOW_DEMO_EDITS := drc route_unfinished setup_slack hold_slack slack_over_row slack_row_unread grid_open \
  figures_missing report_garbled macro_clocks
# a layout within the figure of its pending row, on which the gate must pass
FLOW_DEMO_PASSES := slack_within_row

demo_figures = $(FLOW_DEMOS)/$(1)/$(FLOW_DEMO_STAGE)_checks.rpt
demo_timing = $(FLOW_DEMOS)/$(1)/$(FLOW_DEMO_STAGE).rpt
demo_drc = $(FLOW_DEMOS)/$(1)/$(FLOW_CHECK_PART_ROUTE)_drc.rpt
demo_route_log = $(FLOW_DEMOS)/$(1)/$(FLOW_CHECK_PART_ROUTE).log
demo_clock = $(FLOW_DEMOS)/$(1)/$(FLOW_CHECK_PART_ROUTE)_clock.rpt

demo_gate = python3 scripts/check_flow.py --level sre_part --build $(PART_BUILD) --stage $(FLOW_DEMO_STAGE) \
  --timing $(call demo_timing,$(1)) --figures $(call demo_figures,$(1)) --drc $(call demo_drc,$(1)) \
  --route-log $(call demo_route_log,$(1)) --log $(FLOW_DEMOS)/$(1)/faults.log --pending $(FLOW_DEMOS)/$(1)/pending \
  --clock-report $(call demo_clock,$(1)) --macro-clocks 6 --macro-early 30 50 > $(FLOW_DEMOS)/$(1).log 2>&1

# $(call flow_demo,name,class expected)
flow_demo = if $(call demo_gate,$(1)); then echo "demo $(1): PASSED, the gate does not see its fault"; failed=1; \
  elif ! grep -q '^sre_part:$(2) ' $(FLOW_DEMOS)/$(1).log; then \
    echo "demo $(1): fails, but not on $(2) (see $(FLOW_DEMOS)/$(1).log)"; failed=1; \
  else echo "demo $(1): fails as it must ($$(grep -m1 '^sre_part:$(2) ' $(FLOW_DEMOS)/$(1).log))"; fi

# $(call flow_demo_pass,name,class whose note it must print)
flow_demo_pass = if ! $(call demo_gate,$(1)); then echo "demo $(1): FAILED, see $(FLOW_DEMOS)/$(1).log"; failed=1; \
  else echo "demo $(1): passes as it must ($$(grep -m1 '^\# sre_part:$(2) ' $(FLOW_DEMOS)/$(1).log))"; fi

flow-check-demos: $(FLOW_CHECK_OUT)/sre_part/$(FLOW_DEMO_STAGE)_checks.rpt
	@rm -rf $(FLOW_DEMOS)
	@for name in $(FLOW_DEMO_FAULTS) $(FLOW_DEMO_EDITS) $(FLOW_DEMO_PASSES); do \
	  mkdir -p $(FLOW_DEMOS)/$$name; \
	  cp $(PART_BUILD)/reports/$(FLOW_DEMO_STAGE).rpt $(PART_BUILD)/reports/$(FLOW_CHECK_PART_ROUTE)_drc.rpt \
	    $(PART_BUILD)/reports/$(FLOW_CHECK_PART_ROUTE)_clock.rpt $(PART_BUILD)/logs/$(FLOW_CHECK_PART_ROUTE).log \
	    $(FLOW_DEMOS)/$$name/; \
	  cp $(FLOW_CHECK_OUT)/sre_part/$(FLOW_DEMO_STAGE)_checks.rpt $(FLOW_DEMOS)/$$name/; \
	  cat $(FLOW_CHECK_PART_LOGS) > $(FLOW_DEMOS)/$$name/faults.log; \
	  : > $(FLOW_DEMOS)/$$name/pending; \
	done
	@for fault in $(FLOW_DEMO_FAULTS); do \
	  $(PART_ENV) FLOW_THREADS=$(FLOW_CHECK_THREADS) FLOW_STAGE=$(FLOW_DEMO_STAGE) FLOW_FAULT=$$fault \
	    FLOW_CHECK_OUT=$(FLOW_DEMOS)/$$fault \
	    $(call place_and_route,scripts/flow_check_faults.tcl,$(FLOW_CHECK_CPUS)) > $(FLOW_DEMOS)/$$fault/faults.log 2>&1 \
	    || { echo "demo $$fault: the fault was not made"; exit 1; }; \
	done
	@printf 'violation type: Short\n\tsrcs: net:_00501_ net:_34565_\n\tbbox = %s on Layer M2\n' \
	  '(52.1640, 83.5740) - (52.2760, 83.5830)' >> $(call demo_drc,drc)
	@sed -i '/Complete detail routing/,$$d' $(call demo_route_log,route_unfinished)
	@sed -i 's/^wns_ps .*/wns_ps -5.0/' $(call demo_timing,setup_slack)
	@sed -i 's/^hold_wns_ps_ff .*/hold_wns_ps_ff -2.0/' $(call demo_timing,hold_slack)
	@for name in slack_over_row slack_row_unread slack_within_row; do \
	  sed -i 's/^wns_ps .*/wns_ps -20.0/' $(call demo_timing,$$name); done
	@echo 'sre_part:slack           setup -5.0 ps at the lane inputs' > $(FLOW_DEMOS)/slack_over_row/pending
	@echo 'sre_part:slack           setup misses at the lane inputs' > $(FLOW_DEMOS)/slack_row_unread/pending
	@echo 'sre_part:slack           setup -25.0 ps at the lane inputs' > $(FLOW_DEMOS)/slack_within_row/pending
	@sed -i 's/^supply_grid VSS joined/supply_grid VSS open/' $(call demo_figures,grid_open)
	@rm $(call demo_figures,figures_missing)
	@sed -i 's/^hold_wns_ps .*/hold_wns_ps n\/a/' $(call demo_timing,report_garbled)
	@sed -i '/^early_ps .*u_fifo\.u_ram_lo/d' $(call demo_clock,macro_clocks)
	@failed=0; \
	$(call flow_demo,unconstrained,unconstrained); \
	$(call flow_demo,unmatched,unmatched); \
	$(call flow_demo,unrouted,unrouted); \
	$(call flow_demo,supply,supplies); \
	$(call flow_demo,macros,macros); \
	$(call flow_demo,drc,drc); \
	$(call flow_demo,route_unfinished,drc); \
	$(call flow_demo,setup_slack,slack); \
	$(call flow_demo,hold_slack,slack); \
	$(call flow_demo,slack_over_row,slack); \
	$(call flow_demo,slack_row_unread,report); \
	$(call flow_demo_pass,slack_within_row,slack); \
	$(call flow_demo,grid_open,supplies); \
	$(call flow_demo,figures_missing,report); \
	$(call flow_demo,report_garbled,report); \
	$(call flow_demo,macro_clocks,macro_clocks); \
	exit $$failed
