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
# Each stage's stamp takes the scripts that it reads, so that a change to a later stage leaves the earlier ones be.
TOP_LIB_FLOW := $(addprefix flow/lib/,setup.tcl floorplan.tcl pdn.tcl scan.tcl report.tcl)
TOP_BASE_FLOW := $(TOP_LIB_FLOW) $(addprefix flow/sre_top/,setup.tcl settings.tcl scan.tcl)
TOP_PLACE_FLOW := $(TOP_BASE_FLOW) $(addprefix flow/sre_top/,floorplan.tcl pdn.tcl place.tcl bump_map.csv)
TOP_TREE_FLOW := $(TOP_BASE_FLOW) flow/sre_top/clock.tcl
# The partition's views enter the stamps by content but are no prerequisites, so that a top target never starts
# a partition stage; the partition's flow writes them first. Their content is read when a stamp's recipe runs,
# not when make reads this file, so that one make call that builds the partition first and then the top stamps
# the views that it built (the release trial R01 stamped the hash of no file and laid the top out twice).
TOP_VIEWS := $(TOP_PART_VIEWS)/sre_part.lef $(TOP_PART_VIEWS)/sre_part_ss.lib
TOP_VIEWS_HASH = $(shell cat $(TOP_VIEWS) 2>/dev/null | sha256sum)
TOP_FAST_VIEWS_HASH = $(shell cat $(TOP_PART_VIEWS)/sre_part_ff.lib 2>/dev/null | sha256sum)
TOP_ENV := FLOW_BUILD=$(TOP_BUILD) FLOW_NETLIST=$(TOP_NETLIST) FLOW_THREADS=$(TOP_THREADS) \
  FLOW_VTS='$(TOP_VTS)' FLOW_PART_VIEWS=$(TOP_PART_VIEWS) FLOW_SETUP=flow/sre_top/setup.tcl

.PHONY: synth-top floorplan-top ir-early-top place-top floorplan-check-top early-top picture-top bumps-top
.PHONY: unit-picture-top unit-pictures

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
$(eval $(call stamp,$(TOP_BUILD)/stamps/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOOL_VERSIONS) $(TOP_VTS) $(SYNTH_DONT_USE) $$(TOP_VIEWS_HASH)))
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	@$(call timed,$(TOP_BUILD)/logs/1_synth.log,$(call synthesize,sre_top,$(TOP_RTL),constraints/sre_top_func.sdc,$(TOP_BUILD)/synth,$(TOP_LIBS),rst_n prst_n,$(TOP_CPUS),$(TOP_THREADS)))
	@grep -h 'FLOW-040' $(TOP_BUILD)/logs/1_synth.log

# floorplan: partitions, regions, taps, pins, power grid and bump pins
$(eval $(call stamp,$(TOP_BUILD)/stamps/floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP_PLACE_FLOW),$(TOOL_VERSIONS) $(TOP_VTS) $$(TOP_VIEWS_HASH)))
$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/stamps/floorplan
	@$(call timed,$(TOP_BUILD)/logs/2_floorplan.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/floorplan.tcl,$(TOP_CPUS)))

# static drop on the grid alone, partitions and top rows at their estimated power
ir-early-top: $(TOP_BUILD)/2_floorplan.def
	@$(call timed,$(TOP_BUILD)/logs/ir.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/ir.tcl,$(TOP_CPUS)))
	@grep -h -A0 'Net  \|Percentage drop' $(TOP_BUILD)/logs/ir.log

# placement
$(eval $(call stamp,$(TOP_BUILD)/stamps/place,$(TOP_BUILD)/2_floorplan.def $(TOP_SDC) $(TOP_PLACE_FLOW),$(TOOL_VERSIONS) $(TOP_VTS)))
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

# pictures of the floorplan, the placement, the routed and the final top, drawn fine enough to show cells and
# then halved
picture-top: $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/3_place.def $(TOP_BUILD)/6_route.def $(TOP_BUILD)/final.def
	for stage in 2_floorplan 3_place 6_route final; do \
	  $(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/$$stage.def PICTURE_PNG=$(TOP_BUILD)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/sre_top/picture.tcl > $(TOP_BUILD)/logs/picture_$$stage.log 2>&1 || exit 1; \
	  convert $(TOP_BUILD)/$$stage.png -resize 50% -colors 64 PNG8:$(TOP_BUILD)/$$stage.png || exit 1; \
	done

# the final top's cells coloured by unit, then the same picture of both levels
TOP_UNITS_DEF ?= $(TOP_BUILD)/final.def
unit-picture-top: $(TOP_UNITS_DEF)
	mkdir -p $(TOP_BUILD)
	$(PYTHON_EXE) scripts/unit_picture.py $(TOP_UNITS_DEF) $(TOP_BUILD)/final_units.png $(TOP_GDS_LEFS) --resolution 0.35

unit-pictures: unit-picture-part unit-picture-top

# clock tree, then hold at the fast corner, global and detailed routing
.PHONY: cts-top hold-top grt-top route-top
cts-top: $(TOP_BUILD)/4_cts.def
hold-top: $(TOP_BUILD)/4_hold.def
grt-top: $(TOP_BUILD)/5_grt.def
route-top: $(TOP_BUILD)/6_route.def

$(eval $(call stamp,$(TOP_BUILD)/stamps/cts,$(TOP_BUILD)/3_place.def $(TOP_SDC) $(TOP_TREE_FLOW) flow/sre_top/cts.tcl,$(TOOL_VERSIONS) $(TOP_VTS) $$(TOP_VIEWS_HASH)))
$(TOP_BUILD)/4_cts.def: $(TOP_BUILD)/stamps/cts
	@$(call timed,$(TOP_BUILD)/logs/4_cts.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/cts.tcl,$(TOP_CPUS)))
	@head -4 $(TOP_BUILD)/reports/4_cts.rpt; grep -h 'latency_mean\|spread' $(TOP_BUILD)/reports/4_cts_clock.rpt

$(eval $(call stamp,$(TOP_BUILD)/stamps/hold,$(TOP_BUILD)/4_cts.def $(TOP_SDC) $(TOP_TREE_FLOW) flow/sre_top/hold.tcl,$(TOOL_VERSIONS) $(TOP_VTS) $$(TOP_FAST_VIEWS_HASH)))
$(TOP_BUILD)/4_hold.def: $(TOP_BUILD)/stamps/hold
	@$(call timed,$(TOP_BUILD)/logs/4_hold.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/hold.tcl,$(TOP_CPUS)))
	@head -4 $(TOP_BUILD)/reports/4_hold.rpt; grep -h 'latency_mean\|spread' $(TOP_BUILD)/reports/4_hold_clock.rpt

$(eval $(call stamp,$(TOP_BUILD)/stamps/grt,$(TOP_BUILD)/4_hold.def $(TOP_SDC) $(TOP_TREE_FLOW) flow/lib/grt.tcl,$(TOOL_VERSIONS) $(TOP_VTS)))
$(TOP_BUILD)/5_grt.def: $(TOP_BUILD)/stamps/grt
	@$(call timed,$(TOP_BUILD)/logs/5_grt.log,$(TOP_ENV) $(call place_and_route,flow/lib/grt.tcl,$(TOP_CPUS)))
	@head -4 $(TOP_BUILD)/reports/5_grt.rpt

$(eval $(call stamp,$(TOP_BUILD)/stamps/route,$(TOP_BUILD)/5_grt.def $(TOP_SDC) $(TOP_TREE_FLOW) flow/sre_top/route.tcl flow/sre_top/route_cells.tcl flow/sre_top/droute.tcl flow/sre_top/fast.tcl,$(TOOL_VERSIONS) $(TOP_VTS)))
$(TOP_BUILD)/6_route.def: $(TOP_BUILD)/stamps/route
	@$(call timed,$(TOP_BUILD)/logs/6_route.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/route.tcl,$(TOP_CPUS)))
	@$(call timed,$(TOP_BUILD)/logs/6_route_fast.log,$(TOP_ENV) FLOW_STAGE=6_route $(call place_and_route,flow/sre_top/fast.tcl,$(TOP_CPUS)))
	@head -4 $(TOP_BUILD)/reports/6_route.rpt $(TOP_BUILD)/reports/6_route_fast.rpt

# hold repair on the extracted routes, threshold flavours on the ECO's extraction, then fill, supplies and the
# final database
.PHONY: eco-top vt-top final-top gds-top
eco-top: $(TOP_BUILD)/6_eco.def
vt-top: $(TOP_BUILD)/6_vt.def
final-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/final.gds

$(eval $(call stamp,$(TOP_BUILD)/stamps/eco,$(TOP_BUILD)/6_route.def $(TOP_SDC) $(TOP_TREE_FLOW) flow/sre_top/eco.tcl flow/sre_top/eco_cells.tcl flow/sre_top/swap.tcl flow/sre_top/droute.tcl,$(TOOL_VERSIONS) $(TOP_VTS) $$(TOP_FAST_VIEWS_HASH)))
$(TOP_BUILD)/6_eco.def: $(TOP_BUILD)/stamps/eco
	@$(call timed,$(TOP_BUILD)/logs/6_eco.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/eco.tcl,$(TOP_CPUS)))
	@grep -h '^eco:' $(TOP_BUILD)/logs/6_eco.log; head -8 $(TOP_BUILD)/reports/6_eco.rpt

# threshold flavour on the ECO's extracted routes, in place
$(eval $(call stamp,$(TOP_BUILD)/stamps/vt,$(TOP_BUILD)/6_eco.def $(TOP_SDC) $(TOP_TREE_FLOW) flow/sre_top/vt.tcl flow/sre_top/swap.tcl,$(TOOL_VERSIONS) $(TOP_VTS) $$(TOP_FAST_VIEWS_HASH)))
$(TOP_BUILD)/6_vt.def: $(TOP_BUILD)/stamps/vt
	@$(call timed,$(TOP_BUILD)/logs/6_vt.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/vt.tcl,$(TOP_CPUS)))
	@grep -h '^vt:' $(TOP_BUILD)/logs/6_vt.log; head -8 $(TOP_BUILD)/reports/6_vt.rpt

$(eval $(call stamp,$(TOP_BUILD)/stamps/final,$(TOP_BUILD)/6_vt.def $(TOP_SDC) $(TOP_TREE_FLOW) flow/sre_top/final.tcl flow/sre_top/fast.tcl,$(TOOL_VERSIONS) $(TOP_VTS)))
$(TOP_BUILD)/final.def: $(TOP_BUILD)/stamps/final
	@$(call timed,$(TOP_BUILD)/logs/7_final.log,$(TOP_ENV) $(call place_and_route,flow/sre_top/final.tcl,$(TOP_CPUS)))
	@$(call timed,$(TOP_BUILD)/logs/7_final_fast.log,$(TOP_ENV) FLOW_STAGE=final $(call place_and_route,flow/sre_top/fast.tcl,$(TOP_CPUS)))
	@head -4 $(TOP_BUILD)/reports/final.rpt $(TOP_BUILD)/reports/final_fast.rpt

# The technology file is a run-time copy of the platform's with the LEF paths counted from the DEF's folder,
# else the GDS loses its vias with a warning only. The partition enters as its own GDS, and its SRAMs, which
# have no layout, stay empty cells. The partition's GDS enters the stamp by content only, as its views do.
TOP_GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) $(TOP_PART_VIEWS)/sre_part.lef
TOP_GDS_CELLS := $(foreach vt,$(TOP_VTS),$(ASAP7)/gds/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_220121a.gds) \
  $(TOP_PART_VIEWS)/final.gds
TOP_PART_GDS_HASH = $(shell cat $(TOP_PART_VIEWS)/final.gds 2>/dev/null | sha256sum)
$(eval $(call stamp,$(TOP_BUILD)/stamps/gds,$(TOP_BUILD)/final.def,$(TOP_VTS) $$(TOP_VIEWS_HASH) $$(TOP_PART_GDS_HASH)))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	@$(call timed,$(TOP_BUILD)/logs/8_gds.log,GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(TOP_CPUS) klayout -zz \
	  -rd design_name=sre_top -rd in_def=$(TOP_BUILD)/final.def -rd in_files='$(TOP_GDS_CELLS)' -rd seal_file= \
	  -rd out_file=$(TOP_BUILD)/merged.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py && taskset -c $(TOP_CPUS) klayout -zz -r scripts/gds_without_dates.py \
	  -rd in_file=$(TOP_BUILD)/merged.gds -rd out_file=$@)
	@rm -f $(TOP_BUILD)/merged.gds
	@grep -h 'ERROR\|WARN' $(TOP_BUILD)/logs/8_gds.log | head -20 || true

# the equivalence check reads the last netlist of the flow before fill
LEC_TOP_STAGE := 6_eco
