HANDOFF ?= build/handoff
HANDOFF_WORK := build/handoff/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_PART_MODES := func shift
HANDOFF_TOP_MODES := func snapoff shift

.PHONY: handoff handoff-part handoff-top handoff-demos

# The views are read from the final layouts, which only the flow's own targets make. The partition goes first,
# because the top's flow reads its views without naming them as prerequisites.
handoff:
	@$(MAKE) --no-print-directory handoff-part
	@$(MAKE) --no-print-directory handoff-top

# one timer session for each level, mode and corner on the final layout and its extraction, the top on the
# partitions' views
# A functional session also writes the clock report, and a session at SS the constraints as the timer holds them.
# $(call handoff_session,level,mode,corner,prerequisites,environment,cpus)
define handoff_session
$(addprefix $(HANDOFF_WORK)/$(1)/$(2)_$(3)/,timing.rpt $(if $(filter func,$(2)),clock.rpt) $(if $(filter SS,$(3)),$(1)_$(2).sdc)) &: \
  $(4) constraints/$(1)_$(2).sdc scripts/handoff_timing.tcl scripts/handoff_open.tcl
	@rm -rf $(HANDOFF_WORK)/$(1)/$(2)_$(3)
	@$$(call timed,$(HANDOFF_WORK)/$(1)/$(2)_$(3).log,HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/$(2)_$(3) HANDOFF_SDC=constraints/$(1)_$(2).sdc $(5) \
	  $$(call place_and_route,scripts/handoff_timing.tcl,$(6)))
	@awk '/^setup_wns_ps/ { setup = $$$$2 } /^hold_wns_ps/ { hold = $$$$2 } /^endpoints/ { ends = $$$$2 } \
	  END { printf "$(1) $(2) $(3): setup %s ps, hold %s ps, %s endpoints\n", setup, hold, ends }' \
	  $(HANDOFF_WORK)/$(1)/$(2)_$(3)/timing.rpt
endef

HANDOFF_PART_INPUTS := $(PART_BUILD)/final.def $(PART_SDC) $(PART_FLOW)
HANDOFF_TOP_LIBS := $(foreach corner,ss tt ff,$(TOP_PART_VIEWS)/sre_part_$(corner).lib)
HANDOFF_TOP_INPUTS := $(TOP_BUILD)/final.def $(TOP_SDC) $(TOP_TREE_FLOW) $(HANDOFF_TOP_LIBS)

$(foreach mode,$(HANDOFF_PART_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call \
  handoff_session,sre_part,$(mode),$(corner),$(HANDOFF_PART_INPUTS),$(PART_ENV),$(PART_CPUS)))))
$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call \
  handoff_session,sre_top,$(mode),$(corner),$(HANDOFF_TOP_INPUTS),$(TOP_ENV),$(TOP_CPUS)))))

# static drop and the netlist with supply pins, at TT
# Workload power of a full-rate 4:1 snapshot, in mW, from the plan's estimates: a partition is 27 of logic and
# clock tree and six SRAMs of 3, each as if accessed every cycle, and the top's own cells are 40.
HANDOFF_SRAM_MW := 3.0
HANDOFF_PART_OWN_MW := 27.0
HANDOFF_PART_MW := 45.0
HANDOFF_TOP_OWN_MW := 40.0

# $(call handoff_ir,level,prerequisites,environment,cpus,macro power,own power)
define handoff_ir
$(HANDOFF_WORK)/$(1)/ir/ir.rpt $(HANDOFF_WORK)/$(1)/ir/$(1)_pg.v &: $(2) scripts/handoff_ir.tcl scripts/handoff_open.tcl
	@rm -rf $(HANDOFF_WORK)/$(1)/ir
	@$$(call timed,$(HANDOFF_WORK)/$(1)/ir.log,HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/ir HANDOFF_SDC=constraints/$(1)_func.sdc \
	  HANDOFF_MACRO_MW=$(5) HANDOFF_OWN_MW=$(6) $(3) $$(call place_and_route,scripts/handoff_ir.tcl,$(4)))
	@grep -h 'drop_pct' $(HANDOFF_WORK)/$(1)/ir/ir.rpt | sed 's/^/$(1) /'
endef
$(eval $(call handoff_ir,sre_part,$(HANDOFF_PART_INPUTS),$(PART_ENV),$(PART_CPUS),$(HANDOFF_SRAM_MW),$(HANDOFF_PART_OWN_MW)))

# The top is fed at the sign-off's points, which must be those that the grid of this layout gave.
HANDOFF_TOP_SOURCES := $(HANDOFF_WORK)/sre_top/sources.toml
$(TOP_BUILD)/bump_sources.toml: $(TOP_BUILD)/2_floorplan.def ;
$(HANDOFF_TOP_SOURCES): signoff/sre_top_bumps.toml $(TOP_BUILD)/bump_sources.toml
	@mkdir -p $(@D)
	@cmp -s $^ || { echo "$<: not the feed points of the grid in $(TOP_BUILD)/bump_sources.toml (make bumps-top)"; exit 1; }
	@cp $< $@
$(eval $(call handoff_ir,sre_top,$(HANDOFF_TOP_INPUTS) $(HANDOFF_TOP_SOURCES),$(TOP_ENV) \
  HANDOFF_SOURCES=$(HANDOFF_TOP_SOURCES),$(TOP_CPUS),$(HANDOFF_PART_MW),$(HANDOFF_TOP_OWN_MW)))

# the top's LEF and timing views, each corner in its own session
# The views are written from the functional constraints without the driving cells of sre_top_clocks.sdc, as the
# partition's are, because a view would otherwise count the driver's delay into every arc from an input.
HANDOFF_VIEWS := $(HANDOFF_WORK)/sre_top/views
HANDOFF_TOP_VIEWS := $(HANDOFF_VIEWS)/sre_top.lef $(foreach corner,ss tt ff,$(HANDOFF_VIEWS)/sre_top_$(corner).lib)

$(HANDOFF_VIEWS)/func.sdc: constraints/sre_top_func.sdc constraints/sre_top_clocks.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell ' constraints/sre_top_clocks.sdc > $(@D)/clocks.sdc
	@sed 's|^source constraints/sre_top_clocks.sdc$$|source $(@D)/clocks.sdc|' $< > $@
	@grep -q '^source $(@D)/clocks.sdc$$' $@ || { echo "$<: no line sources sre_top_clocks.sdc"; rm $@; exit 1; }
	@! grep -n 'set_driving_cell' $@ $(@D)/clocks.sdc constraints/sre_top_ports.sdc || { rm $@; exit 1; }

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_VIEWS)/func.sdc flow/sre_top/views.tcl $(HANDOFF_TOP_INPUTS)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call timed,$(HANDOFF_VIEWS)/views_$$corner.log,$(TOP_ENV) FLOW_CORNER=$$corner FLOW_VIEWS_OUT=$(HANDOFF_VIEWS) \
	    FLOW_VIEWS_SDC=$(HANDOFF_VIEWS)/func.sdc $(call place_and_route,flow/sre_top/views.tcl,$(TOP_CPUS))) || exit 1; \
	done

# scan chains of the final netlists, traced from scan_out as the gate-level runs trace them; the top's partition
# chains continue through the partitions' own
HANDOFF_SCAN := $(HANDOFF_WORK)/scan
HANDOFF_SCAN_TRACE := scripts/scan_chains.py --cells $(GATE_OUT)/cells.v

$(HANDOFF_SCAN)/sre_part.rpt $(HANDOFF_SCAN)/sre_part_chains.txt &: $(PART_BUILD)/final.def $(GATE_OUT)/cells.v scripts/scan_chains.py
	@mkdir -p $(HANDOFF_SCAN)
	@python3 $(HANDOFF_SCAN_TRACE) $(PART_BUILD)/final.v --module sre_part --chains 0:7 --svh $(HANDOFF_SCAN)/sre_part.svh \
	  --list $(HANDOFF_SCAN)/sre_part_chains.txt > $(HANDOFF_SCAN)/sre_part.rpt 2>&1 || { cat $(HANDOFF_SCAN)/sre_part.rpt; exit 1; }
	@tail -1 $(HANDOFF_SCAN)/sre_part.rpt

$(HANDOFF_SCAN)/sre_top.rpt $(HANDOFF_SCAN)/sre_top_chains.txt &: $(TOP_BUILD)/final.def $(HANDOFF_SCAN)/sre_part_chains.txt
	@python3 $(HANDOFF_SCAN_TRACE) $(TOP_BUILD)/final.v --module sre_top --chains 0:79 --clocks clk,pclk \
	  --block sre_part:$(HANDOFF_SCAN)/sre_part_chains.txt --pass 'u_iso\d+\.open.*' --svh $(HANDOFF_SCAN)/sre_top.svh \
	  --list $(HANDOFF_SCAN)/sre_top_chains.txt > $(HANDOFF_SCAN)/sre_top.rpt 2>&1 || { cat $(HANDOFF_SCAN)/sre_top.rpt; exit 1; }
	@tail -1 $(HANDOFF_SCAN)/sre_top.rpt

# each level's folder: every view under its delivered name, none missing or empty, and a checksum list
# $(call handoff_collect,level,source:name pairs)
handoff_collect = folder=$(HANDOFF)/$(1); rm -rf $$folder && mkdir -p $$folder && \
  for pair in $(2); do source=$${pair%%:*}; name=$${pair\#\#*:}; \
    test -s $$source || { echo "$(1): $$source is missing or empty"; rm -rf $$folder; exit 1; }; \
    cp $$source $$folder/$$name || exit 1; \
  done && (cd $$folder && sha256sum * > SHA256SUMS) && \
  echo "$(1): $$(ls $$folder | wc -l) files, $$(du -sh $$folder | cut -f1) in $$folder"

# $(call handoff_reports,level,work folder,modes)
handoff_reports = $(foreach mode,$(3),$(foreach corner,$(HANDOFF_CORNERS),\
  $(2)/$(mode)_$(corner)/timing.rpt:timing_$(mode)_$(call lc,$(corner)).rpt)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/func_$(corner)/clock.rpt:clock_$(call lc,$(corner)).rpt) \
  $(foreach mode,$(3),$(2)/$(mode)_SS/$(1)_$(mode).sdc:$(1)_$(mode).sdc) \
  $(2)/ir/ir.rpt:ir.rpt $(2)/ir/$(1)_pg.v:$(1)_pg.v $(HANDOFF_SCAN)/$(1).rpt:$(1)_scan.rpt \
  $(HANDOFF_SCAN)/$(1)_chains.txt:$(1)_scan_chains.txt
lc = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

HANDOFF_PART_WORK := $(HANDOFF_WORK)/sre_part
HANDOFF_PART_SPEF ?= $(PART_BUILD)/final.spef
HANDOFF_PART_FILES := $(PART_BUILD)/final.gds:sre_part.gds $(PART_BUILD)/final.v:sre_part.v \
  $(PART_BUILD)/sre_part.lef:sre_part.lef $(foreach corner,ss tt ff,$(PART_BUILD)/sre_part_$(corner).lib:sre_part_$(corner).lib \
  $(HANDOFF_PART_SPEF):sre_part_$(corner).spef) upf/sre_part.upf:sre_part.upf \
  $(call handoff_reports,sre_part,$(HANDOFF_PART_WORK),$(HANDOFF_PART_MODES))

HANDOFF_TOP_WORK := $(HANDOFF_WORK)/sre_top
HANDOFF_TOP_FILES := $(TOP_BUILD)/final.gds:sre_top.gds $(TOP_BUILD)/final.v:sre_top.v \
  $(HANDOFF_VIEWS)/sre_top.lef:sre_top.lef $(foreach corner,ss tt ff,$(HANDOFF_VIEWS)/sre_top_$(corner).lib:sre_top_$(corner).lib \
  $(TOP_BUILD)/final.spef:sre_top_$(corner).spef) upf/sre_top.upf:sre_top.upf flow/sre_top/bump_map.csv:sre_top_bumps.csv \
  $(call handoff_reports,sre_top,$(HANDOFF_TOP_WORK),$(HANDOFF_TOP_MODES))

# The final stage writes its netlist and extraction beside its DEF, with no targets of their own, so they are
# judged with the rest when the folder is filled, and are no prerequisites.
handoff_sources = $(filter-out %/final.v %.spef,$(foreach pair,$(1),$(firstword $(subst :, ,$(pair)))))

handoff-part: $(call handoff_sources,$(HANDOFF_PART_FILES))
	@$(call handoff_collect,sre_part,$(HANDOFF_PART_FILES))

handoff-top: $(call handoff_sources,$(HANDOFF_TOP_FILES))
	@$(call handoff_collect,sre_top,$(HANDOFF_TOP_FILES))

# the folder check run once on a missing and once on an empty view, each in a folder of its own
HANDOFF_DEMOS := $(HANDOFF_WORK)/demos
# $(call handoff_expect_fail,name,extraction file,pattern that the failure must show)
handoff_expect_fail = if $(MAKE) --no-print-directory handoff-part HANDOFF=$(HANDOFF_DEMOS)/$(1) HANDOFF_PART_SPEF=$(2) \
  > $(HANDOFF_DEMOS)/$(1).log 2>&1; then echo "demo $(1): PASSED, the check does not see its fault"; failed=1; \
  elif ! grep -q -E '$(3)' $(HANDOFF_DEMOS)/$(1).log; then echo "demo $(1): failed without naming its fault"; failed=1; \
  else echo "demo $(1): fails as it must ($$(grep -m1 -E '$(3)' $(HANDOFF_DEMOS)/$(1).log))"; fi

handoff-demos:
	@mkdir -p $(HANDOFF_DEMOS)
	@: > $(HANDOFF_DEMOS)/empty.spef
	@failed=0; \
	$(call handoff_expect_fail,missing,$(HANDOFF_DEMOS)/missing.spef,missing\.spef is missing or empty); \
	$(call handoff_expect_fail,empty,$(HANDOFF_DEMOS)/empty.spef,empty\.spef is missing or empty); \
	exit $$failed
