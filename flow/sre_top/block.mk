TOP_BUILD := build/sre_top
TOP_CPUS ?= 8-11
TOP_THREADS ?= 4
TOP_VTS ?= RVT LVT
TOP_PART_VIEWS ?= build/sre_part

# the partition enters as its abstract, so its own RTL stays out of the top's synthesis
TOP_RTL ?= rtl/sre_pkg.sv $(filter-out $(PART_RTL) rtl/sre_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC := $(wildcard constraints/sre_top_*.sdc)
TOP_LIBS := $(call slow_libs,$(TOP_VTS)) $(TOP_PART_VIEWS)/sre_part_ss.lib
TOP_NETLIST := $(TOP_BUILD)/synth/sre_top.v
TOP_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/sre_top/*.tcl) flow/sre_top/bump_map.csv
# The partition's views enter the stamps by content but are no prerequisites, so that a top target never starts
# a partition stage; the partition's flow writes them first.
TOP_VIEWS := $(TOP_PART_VIEWS)/sre_part.lef $(TOP_PART_VIEWS)/sre_part_ss.lib
TOP_VIEWS_HASH = $(shell cat $(TOP_VIEWS) 2>/dev/null | sha256sum)
TOP_ENV := FLOW_BUILD=$(TOP_BUILD) FLOW_NETLIST=$(TOP_NETLIST) FLOW_THREADS=$(TOP_THREADS) \
  FLOW_VTS='$(TOP_VTS)' FLOW_PART_VIEWS=$(TOP_PART_VIEWS) FLOW_SETUP=flow/sre_top/setup.tcl

.PHONY: synth-top floorplan-top ir-early-top place-top floorplan-check-top early-top picture-top bumps-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_BUILD)/2_floorplan.def
place-top: $(TOP_BUILD)/3_place.def

# bump map, from the floorplan's sizes
flow/sre_top/bump_map.csv: flow/sre_top/bumps.tcl flow/sre_top/settings.tcl
	tclsh flow/sre_top/bumps.tcl

# feed points for sign-off, taken from the grid that the floorplan built
bumps-top: $(TOP_BUILD)/2_floorplan.def
	cp $(TOP_BUILD)/bump_sources.toml signoff/sre_top_bumps.toml

# synthesis
$(eval $(call stamp,$(TOP_BUILD)/stamps/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOOL_VERSIONS) $(TOP_VTS) $(SYNTH_DONT_USE) $(TOP_VIEWS_HASH)))
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	@$(call timed,$(TOP_BUILD)/logs/1_synth.log,$(call synthesize,sre_top,$(TOP_RTL),constraints/sre_top_func.sdc,$(TOP_BUILD)/synth,$(TOP_LIBS),rst_n prst_n,$(TOP_CPUS),$(TOP_THREADS)))
	@grep -h 'FLOW-040' $(TOP_BUILD)/logs/1_synth.log

# floorplan: partitions, regions, taps, pins, power grid and bump pins
$(eval $(call stamp,$(TOP_BUILD)/stamps/floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW),$(TOOL_VERSIONS) $(TOP_VTS) $(TOP_VIEWS_HASH)))
$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/stamps/floorplan
	@$(call timed,$(TOP_BUILD)/logs/2_floorplan.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/floorplan.tcl,$(TOP_CPUS)))

# static drop on the grid alone, partitions and top rows at their estimated power
ir-early-top: $(TOP_BUILD)/2_floorplan.def
	@$(call timed,$(TOP_BUILD)/logs/ir.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/ir.tcl,$(TOP_CPUS)))
	@grep -h -A0 'Net  \|Percentage drop' $(TOP_BUILD)/logs/ir.log

# placement
$(eval $(call stamp,$(TOP_BUILD)/stamps/place,$(TOP_BUILD)/2_floorplan.def $(TOP_SDC) $(TOP_FLOW),$(TOOL_VERSIONS) $(TOP_VTS)))
$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/stamps/place
	@$(call timed,$(TOP_BUILD)/logs/3_place.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/place.tcl,$(TOP_CPUS)))
	@head -4 $(TOP_BUILD)/reports/3_place.rpt

# the floorplan and placement held to their targets
floorplan-check-top: $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/3_place.def
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/2_floorplan.def --stage floorplan
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/3_place.def --stage place

# constraints and taps before routing
early-top: $(TOP_BUILD)/3_place.def
	signoff run signoff/sre_top.toml --early $(TOP_BUILD)/3_place.def

# pictures of the floorplan and the placement, drawn fine enough to show cells and then halved
picture-top: $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/3_place.def
	for stage in 2_floorplan 3_place; do \
	  $(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/$$stage.def PICTURE_PNG=$(TOP_BUILD)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/sre_top/picture.tcl > $(TOP_BUILD)/logs/picture_$$stage.log 2>&1 || exit 1; \
	  convert $(TOP_BUILD)/$$stage.png -resize 50% -colors 64 PNG8:$(TOP_BUILD)/$$stage.png || exit 1; \
	done
