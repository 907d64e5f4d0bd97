PART_BUILD := build/sre_part
PART_CPUS ?= 4-7
PART_THREADS ?= 4
PART_VTS ?= RVT LVT

PART_RTL ?= rtl/sre_pkg.sv rtl/sre_sram.sv rtl/sre_ckpt.sv rtl/sre_lane_io.sv rtl/sre_fifo.sv rtl/sre_part_ctrl.sv \
  rtl/sre_part.sv rtl/sre_encoder.sv rtl/sre_packer.sv rtl/sre_crc32.sv rtl/sre_unpacker.sv rtl/sre_decoder.sv
PART_SDC := constraints/sre_part_func.sdc constraints/sre_part_ports.sdc
PART_LIBS := $(call slow_libs,$(PART_VTS))
PART_NETLIST := $(PART_BUILD)/synth/sre_part.v
PART_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/sre_part/*.tcl)
PART_ENV := FLOW_BUILD=$(PART_BUILD) FLOW_NETLIST=$(PART_NETLIST) FLOW_THREADS=$(PART_THREADS) \
  FLOW_VTS='$(PART_VTS)' FLOW_SETUP=flow/sre_part/setup.tcl

.PHONY: synth-part floorplan-part place-part floorplan-check-part signoff-early-part picture-part unit-picture-part

synth-part: $(PART_NETLIST)
floorplan-part: $(PART_BUILD)/2_floorplan.def
place-part: $(PART_BUILD)/3_place.def

# synthesis
$(eval $(call stamp,$(PART_BUILD)/stamps/synth,$(PART_RTL) $(PART_SDC) tools/synth.tcl,$(TOOL_VERSIONS) $(PART_VTS) $(SYNTH_DONT_USE)))
$(PART_NETLIST): $(PART_BUILD)/stamps/synth
	@$(call timed,$(PART_BUILD)/logs/1_synth.log,$(call synthesize,sre_part,$(PART_RTL),constraints/sre_part_func.sdc,$(PART_BUILD)/synth,$(PART_LIBS),rst_n,$(PART_CPUS),$(PART_THREADS)))
	@grep -h 'FLOW-040' $(PART_BUILD)/logs/1_synth.log

# floorplan: macros, pins, taps, power grid and scan flops
$(eval $(call stamp,$(PART_BUILD)/stamps/floorplan,$(PART_NETLIST) $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/2_floorplan.def: $(PART_BUILD)/stamps/floorplan
	@$(call timed,$(PART_BUILD)/logs/2_floorplan.log,$(PART_ENV) $(call place_and_route,flow/sre_part/floorplan.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/2_floorplan.rpt

# placement: global placement, scan chains, repair, legalisation
$(eval $(call stamp,$(PART_BUILD)/stamps/place,$(PART_BUILD)/2_floorplan.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/3_place.def: $(PART_BUILD)/stamps/place
	@$(call timed,$(PART_BUILD)/logs/3_place.log,$(PART_ENV) $(call place_and_route,flow/lib/place.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/3_place.rpt

# checks of the placed partition
floorplan-check-part: $(PART_BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(PART_BUILD)/2_floorplan.def flow/sre_part/settings.tcl --stage floorplan
	python3 scripts/check_floorplan.py $(PART_BUILD)/3_place.def flow/sre_part/settings.tcl --stage place

signoff-early-part: $(PART_BUILD)/3_place.def
	signoff run signoff/sre_part.toml -j $(PART_THREADS) --early $(PART_BUILD)/3_place.def

# views for the top: a LEF abstract and one timing model a corner, from the routed partition with extracted
# parasitics (PART_VIEW_STAGE=4_cts gives views on placement estimates, 3_place on an ideal clock)
PART_VIEW_STAGE ?= final
PART_VIEW_TREE := $(if $(filter 3_place,$(PART_VIEW_STAGE)),0,1)
PART_VIEW_ROUTED := $(if $(filter 6_route final,$(PART_VIEW_STAGE)),1,0)
PART_VIEWS := $(PART_BUILD)/sre_part.lef $(PART_BUILD)/sre_part_ss.lib $(PART_BUILD)/sre_part_tt.lib \
  $(PART_BUILD)/sre_part_ff.lib
.PHONY: abstract-part
abstract-part: $(PART_VIEWS)

$(eval $(call stamp,$(PART_BUILD)/stamps/abstract,$(PART_BUILD)/$(PART_VIEW_STAGE).def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS) $(PART_VIEW_STAGE)))
$(PART_VIEWS) &: $(PART_BUILD)/stamps/abstract
	@for corner in SS TT FF; do \
	  $(call timed,$(PART_BUILD)/logs/views_$$corner.log,$(PART_ENV) FLOW_STAGE=$(PART_VIEW_STAGE) \
	    FLOW_CLOCK_TREE=$(PART_VIEW_TREE) FLOW_ROUTED=$(PART_VIEW_ROUTED) FLOW_CORNER=$$corner $(call place_and_route,flow/lib/abstract.tcl,$(PART_CPUS))) \
	    || exit 1; \
	done

# clock tree with hold repair at the slow and then the fast corner, then global routing
.PHONY: cts-part hold-part grt-part
cts-part: $(PART_BUILD)/4_cts.def
hold-part: $(PART_BUILD)/4_hold.def
grt-part: $(PART_BUILD)/5_grt.def

$(eval $(call stamp,$(PART_BUILD)/stamps/cts,$(PART_BUILD)/3_place.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/4_cts.def: $(PART_BUILD)/stamps/cts
	@$(call timed,$(PART_BUILD)/logs/4_cts.log,$(PART_ENV) $(call place_and_route,flow/lib/cts.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/4_cts.rpt; head -5 $(PART_BUILD)/reports/4_cts_clock.rpt

$(eval $(call stamp,$(PART_BUILD)/stamps/hold,$(PART_BUILD)/4_cts.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/4_hold.def: $(PART_BUILD)/stamps/hold
	@$(call timed,$(PART_BUILD)/logs/4_hold.log,$(PART_ENV) $(call place_and_route,flow/lib/hold.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/4_hold.rpt

$(eval $(call stamp,$(PART_BUILD)/stamps/grt,$(PART_BUILD)/4_hold.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/5_grt.def: $(PART_BUILD)/stamps/grt
	@$(call timed,$(PART_BUILD)/logs/5_grt.log,$(PART_ENV) $(call place_and_route,flow/sre_part/grt.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/5_grt.rpt

# detailed routing
.PHONY: route-part
route-part: $(PART_BUILD)/6_route.def

$(eval $(call stamp,$(PART_BUILD)/stamps/route,$(PART_BUILD)/5_grt.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/6_route.def: $(PART_BUILD)/stamps/route
	@$(call timed,$(PART_BUILD)/logs/6_route.log,$(PART_ENV) $(call place_and_route,flow/lib/route.tcl,$(PART_CPUS)))
	@head -8 $(PART_BUILD)/reports/6_route.rpt

# setup and hold repair on the extracted routes, and the nets that it touched routed again
.PHONY: eco-part
eco-part: $(PART_BUILD)/6_eco.def

$(eval $(call stamp,$(PART_BUILD)/stamps/eco,$(PART_BUILD)/6_route.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/6_eco.def: $(PART_BUILD)/stamps/eco
	@$(call timed,$(PART_BUILD)/logs/6_eco.log,$(PART_ENV) $(call place_and_route,flow/sre_part/eco.tcl,$(PART_CPUS)))
	@head -8 $(PART_BUILD)/reports/6_eco_before.rpt $(PART_BUILD)/reports/6_eco.rpt

# fill, the final database and netlist, and the GDS
.PHONY: final-part gds-part
final-part: $(PART_BUILD)/final.def
gds-part: $(PART_BUILD)/final.gds

$(eval $(call stamp,$(PART_BUILD)/stamps/final,$(PART_BUILD)/6_eco.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/final.def: $(PART_BUILD)/stamps/final
	@$(call timed,$(PART_BUILD)/logs/7_final.log,$(PART_ENV) $(call place_and_route,flow/lib/final.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/final.rpt

# The technology file is a run-time copy of the platform's with the LEF paths counted from the DEF's folder,
# else the GDS loses its vias with a warning only. The SRAM has no layout and stays an empty cell. The merged
# GDS carries the date of the merge, so it is written once more without dates, and the same final.def always
# gives the same final.gds.
PART_GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(PART_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x64.lef
PART_GDS_CELLS := $(foreach vt,$(PART_VTS),$(ASAP7)/gds/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_220121a.gds)
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.def scripts/gds_without_dates.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(PART_BUILD)/klayout.lyt --lef-files $(PART_GDS_LEFS) --reference-dir $(PART_BUILD)
	@$(call timed,$(PART_BUILD)/logs/8_gds.log,GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(PART_CPUS) klayout -zz \
	  -rd design_name=sre_part -rd in_def=$(PART_BUILD)/final.def -rd in_files='$(PART_GDS_CELLS)' -rd seal_file= \
	  -rd out_file=$(PART_BUILD)/final_merged.gds -rd tech_file=$(PART_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -h 'ERROR\|WARN' $(PART_BUILD)/logs/8_gds.log | head -20 || true
	taskset -c $(PART_CPUS) klayout -zz -r scripts/gds_without_dates.py -rd in_file=$(PART_BUILD)/final_merged.gds \
	  -rd out_file=$@
	rm $(PART_BUILD)/final_merged.gds
	@sha256sum $@

# picture of the routed partition
picture-part: $(PART_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_BUILD)/final.def PICTURE_PNG=$(PART_BUILD)/final.png \
	  PICTURE_VTS='$(PART_VTS)' PICTURE_RESOLUTION=0.4 openroad -exit scripts/picture.tcl > $(PART_BUILD)/logs/picture.log 2>&1

# the routed partition's cells coloured by unit
PART_UNITS_DEF ?= $(PART_BUILD)/final.def
unit-picture-part: $(PART_UNITS_DEF)
	mkdir -p $(PART_BUILD)
	$(PYTHON_EXE) scripts/unit_picture.py $(PART_UNITS_DEF) $(PART_BUILD)/final_units.png $(PART_GDS_LEFS) --resolution 0.125

# the netlist that equivalence proves: the last stage before fill, whose cells all have connections
LEC_PART_STAGE := 6_eco
