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

.PHONY: synth-part floorplan-part place-part floorplan-check-part signoff-early-part picture-part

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

# checks and pictures of the placed partition
floorplan-check-part: $(PART_BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(PART_BUILD)/2_floorplan.def flow/sre_part/settings.tcl --stage floorplan
	python3 scripts/check_floorplan.py $(PART_BUILD)/3_place.def flow/sre_part/settings.tcl --stage place

signoff-early-part: $(PART_BUILD)/3_place.def
	signoff run signoff/sre_part.toml -j $(PART_THREADS) --early $(PART_BUILD)/3_place.def

picture-part: $(PART_BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_BUILD)/3_place.def PICTURE_PNG=$(PART_BUILD)/3_place.png \
	  PICTURE_VTS='$(PART_VTS)' openroad -exit scripts/picture.tcl > $(PART_BUILD)/logs/picture.log 2>&1

# views for the top: a LEF abstract and one timing model a corner, from the clock tree stage until the
# partition is routed (PART_VIEW_STAGE=3_place gives views on an ideal clock)
PART_VIEW_STAGE ?= 4_cts
PART_VIEW_TREE := $(if $(filter 3_place,$(PART_VIEW_STAGE)),0,1)
PART_VIEWS := $(PART_BUILD)/sre_part.lef $(PART_BUILD)/sre_part_ss.lib $(PART_BUILD)/sre_part_tt.lib \
  $(PART_BUILD)/sre_part_ff.lib
.PHONY: abstract-part
abstract-part: $(PART_VIEWS)

$(eval $(call stamp,$(PART_BUILD)/stamps/abstract,$(PART_BUILD)/$(PART_VIEW_STAGE).def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS) $(PART_VIEW_STAGE)))
$(PART_VIEWS) &: $(PART_BUILD)/stamps/abstract
	@for corner in SS TT FF; do \
	  $(call timed,$(PART_BUILD)/logs/views_$$corner.log,$(PART_ENV) FLOW_STAGE=$(PART_VIEW_STAGE) \
	    FLOW_CLOCK_TREE=$(PART_VIEW_TREE) FLOW_CORNER=$$corner $(call place_and_route,flow/lib/abstract.tcl,$(PART_CPUS))) \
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
	@$(call timed,$(PART_BUILD)/logs/5_grt.log,$(PART_ENV) $(call place_and_route,flow/lib/grt.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/5_grt.rpt

# detailed routing and fill
.PHONY: route-part
route-part: $(PART_BUILD)/6_route.def

$(eval $(call stamp,$(PART_BUILD)/stamps/route,$(PART_BUILD)/5_grt.def $(PART_SDC) $(PART_FLOW),$(TOOL_VERSIONS) $(PART_VTS)))
$(PART_BUILD)/6_route.def: $(PART_BUILD)/stamps/route
	@$(call timed,$(PART_BUILD)/logs/6_route.log,$(PART_ENV) $(call place_and_route,flow/lib/route.tcl,$(PART_CPUS)))
	@head -4 $(PART_BUILD)/reports/6_route.rpt

# the netlist that equivalence proves: the last stage before fill, whose cells all have connections
LEC_PART_STAGE := 5_grt
