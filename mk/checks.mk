CHECKS_OUT ?= build/checks
CHECKS_PREP ?= build/checks/prep
CHECKS_CPUS ?= 12-14
CHECKS_THREADS ?= 3
CHECKS_PENDING ?= signoff/own_pending

# the layouts under judgement, and the partition's abstract that the top was routed with
CHECKS_TOP_STAGE ?= final
CHECKS_PART_STAGE ?= final
CHECKS_TOP_DEF ?= build/sre_top/$(CHECKS_TOP_STAGE).def
CHECKS_TOP_VERILOG ?= build/sre_top/$(CHECKS_TOP_STAGE).v
CHECKS_PART_DEF ?= build/sre_part/$(CHECKS_PART_STAGE).def
CHECKS_PART_VERILOG ?= build/sre_part/$(CHECKS_PART_STAGE).v
CHECKS_PART_LEF ?= build/sre_part/sre_part.lef
CHECKS_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

CHECKS_MODES ?= func snapoff shift
CHECKS_CORNERS ?= SS FF
CHECKS_CLOCK_MODE := func
CHECKS_SDC_func ?= constraints/sre_top_func.sdc
CHECKS_SDC_snapoff ?= constraints/sre_top_snapoff.sdc
CHECKS_SDC_shift ?= constraints/sre_top_shift.sdc
# 0 leaves every clock gate as the mode holds it, for the demo that shows the unclocked registers
CHECKS_OPEN_GATES ?= 1

# limits of the requirements and of the flow reference
CHECKS_MAX_INSERTION_PS := 640
CHECKS_MAX_SKEW_PS := 120
CHECKS_MAX_SLVT_PCT := 25
CHECKS_MAX_PART_UTILIZATION_PCT := 70

.PHONY: checks-spef flat-timing-top clock-tree-check vt-share utilization clamp-check own-checks own-checks-demos

# The layouts and netlists are read, never made here: their own targets run the layout flow. A stamp holds the
# sha256 of the files that it names and is rewritten only when they change, and a missing file stops the check.
# $(call checks_stamp,stamp file,input files,settings)
define checks_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "$$$$file is missing"; exit 1; }; done
	@{ sha256sum $(2); echo '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

CHECKS_VERSIONS := $(shell openroad -version 2>&1 | head -1; sta -version 2>&1 | head -1)

# parasitics of each level, one extraction serving both corners, and the netlist copy for the timer with the
# nets renamed as in the SPEF
# A level's DEF, netlist and macro views share one stamp, so that a layout written again during a run is never
# paired with the netlist of the one before.
# $(call checks_level,level,DEF,netlist,macro LEFs)
define checks_level
$$(eval $$(call checks_stamp,$(CHECKS_PREP)/stamps/$(1),$(2) $(3) $(4) scripts/extract_spef.tcl,$(CHECKS_VERSIONS)))
$(CHECKS_PREP)/$(1).spef: $(CHECKS_PREP)/stamps/$(1)
	@mkdir -p $(CHECKS_PREP)/copy
	@cp $(2) $(CHECKS_PREP)/copy/$(1).def
	@cp $(3) $(CHECKS_PREP)/copy/$(1).v
	@test "$$$$(cat $(CHECKS_PREP)/copy/$(1).def | sha256sum | cut -c1-64) $$$$(cat $(CHECKS_PREP)/copy/$(1).v | sha256sum | cut -c1-64)" \
	  = "$$$$(sed -n 1,2p $$< | cut -c1-64 | xargs)" || { echo "$(1): the layout changed while it was copied"; exit 1; }
	@$$(call timed,$(CHECKS_PREP)/logs/$(1)_spef.log,CHECKS_DEF=$(CHECKS_PREP)/copy/$(1).def CHECKS_MACRO_LEFS='$(4)' \
	  CHECKS_SPEF=$$@ CHECKS_RENAMED=$(CHECKS_PREP)/$(1).renamed taskset -c $(CHECKS_CPUS) openroad -no_init \
	  -threads $(CHECKS_THREADS) -exit scripts/extract_spef.tcl)
	@grep -h 'RCX-0045' $(CHECKS_PREP)/logs/$(1)_spef.log
	@! grep -m3 'RCX-0114' $(CHECKS_PREP)/logs/$(1)_spef.log || { rm $$@; echo "$(1): wires that reach no pin, \
	  so the macro LEF is not the one that the layout was routed with"; exit 1; }
	@python3 scripts/own_checks.py prepare $(CHECKS_PREP)/copy/$(1).v --renamed $(CHECKS_PREP)/$(1).renamed \
	  --out $(CHECKS_PREP)/$(1).v
$(CHECKS_PREP)/$(1).v: $(CHECKS_PREP)/$(1).spef
endef
$(eval $(call checks_level,sre_part,$(CHECKS_PART_DEF),$(CHECKS_PART_VERILOG),$(CHECKS_SRAM_LEF)))
$(eval $(call checks_level,sre_top,$(CHECKS_TOP_DEF),$(CHECKS_TOP_VERILOG),$(CHECKS_PART_LEF)))

checks-spef: $(CHECKS_PREP)/sre_part.spef $(CHECKS_PREP)/sre_top.spef

# the timer script and the top's constraints of every mode
$(eval $(call checks_stamp,$(CHECKS_PREP)/stamps/flat,scripts/flat_timing.tcl $(sort $(wildcard constraints/sre_top_*.sdc)),$(CHECKS_VERSIONS)))

CHECKS_FLAT_TOP_NETLIST ?= $(CHECKS_PREP)/sre_top.v
CHECKS_FLAT_INPUTS := $(CHECKS_FLAT_TOP_NETLIST) $(addprefix $(CHECKS_PREP)/,sre_part.v sre_top.spef sre_part.spef) \
  $(CHECKS_PREP)/stamps/flat

# one timer session for each mode and corner, flat across both levels
# Each session runs in its own folder on a copy of the constraints taken when it starts, so that an edit in the
# checkout during the run cannot give it a file half written.
# $(call flat_session,mode,corner)
define flat_session
$(CHECKS_OUT)/flat/$(1)_$(2)/summary.txt: $(CHECKS_FLAT_INPUTS) $(CHECKS_SDC_$(1))
	@rm -rf $$(@D)/constraints $$@
	@mkdir -p $$(@D)
	@cp -r constraints $$(@D)/constraints
	@cp $(CHECKS_SDC_$(1)) $$(@D)/mode.sdc
	@$$(call timed,$$(@D)/sta.log,(cd $$(@D) && CHECKS_MODE=$(1) CHECKS_CORNER=$(2) CHECKS_SDC=mode.sdc \
	  CHECKS_OUT=. CHECKS_TOP_NETLIST=$(abspath $(CHECKS_FLAT_TOP_NETLIST)) \
	  CHECKS_PART_NETLIST=$(abspath $(CHECKS_PREP)/sre_part.v) CHECKS_TOP_SPEF=$(abspath $(CHECKS_PREP)/sre_top.spef) \
	  CHECKS_PART_SPEF=$(abspath $(CHECKS_PREP)/sre_part.spef) CHECKS_THREADS=$(CHECKS_THREADS) \
	  CHECKS_CLOCK=$(if $(filter $(1),$(CHECKS_CLOCK_MODE)),1,0) CHECKS_OPEN_GATES=$(CHECKS_OPEN_GATES) \
	  taskset -c $(CHECKS_CPUS) sta -no_init -no_splash -exit $(abspath scripts/flat_timing.tcl)))
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

CHECKS_SESSIONS := $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/flat/$(mode)_$(corner)))
CHECKS_CLOCK_SESSIONS := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/flat/$(CHECKS_CLOCK_MODE)_$(corner))

# every check writes its table to CHECKS_OUT/NAME.txt and fails on a miss that the pending list does not hold
checks_judge = mkdir -p $(CHECKS_OUT) && set -o pipefail && python3 scripts/own_checks.py $(2) --pending $(CHECKS_PENDING) \
  | tee $(CHECKS_OUT)/$(1).txt

flat-timing-top: $(addsuffix /summary.txt,$(CHECKS_SESSIONS))
	@$(call checks_judge,flat-timing,timing $(CHECKS_SESSIONS))

clock-tree-check: $(addsuffix /summary.txt,$(CHECKS_CLOCK_SESSIONS))
	@$(call checks_judge,clock-tree,clock $(CHECKS_CLOCK_SESSIONS) --max-insertion $(CHECKS_MAX_INSERTION_PS) \
	  --max-skew $(CHECKS_MAX_SKEW_PS))

vt-share:
	@$(call checks_judge,vt-share,vt --partition $(CHECKS_PART_VERILOG) --top $(CHECKS_TOP_VERILOG) --limit $(CHECKS_MAX_SLVT_PCT))

CHECKS_PART_DEFS ?= build/sre_part/2_floorplan.def build/sre_part/3_place.def $(CHECKS_PART_DEF)
CHECKS_TOP_DEFS ?= build/sre_top/3_place.def $(CHECKS_TOP_DEF)

utilization:
	@$(call checks_judge,utilization,utilization --partition $(CHECKS_PART_DEFS) --top $(CHECKS_TOP_DEFS) \
	  --partition-lef $(CHECKS_PART_LEF) --partition-limit $(CHECKS_MAX_PART_UTILIZATION_PCT))

clamp-check:
	@$(call checks_judge,clamps,clamps --partition $(CHECKS_PART_VERILOG) --top $(CHECKS_TOP_VERILOG))

# every check runs to its end, and the target fails if one of them did
CHECKS_TARGETS := flat-timing-top clock-tree-check vt-share utilization clamp-check

own-checks:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; for target in $(CHECKS_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS_OUT)/$$target.log 2>&1; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  echo "$$target: $$result ($$(tail -1 $(CHECKS_OUT)/$$target.log))"; \
	done; exit $$failed

# Each check run once on a copy of its input with a known fault, against an empty pending list. A demo holds
# only if the check fails and names the fault, because the design's own misses also fail an empty list.
CHECKS_DEMOS := $(CHECKS_OUT)/demos
CHECKS_DEMO_CLAMP := u_iso6.gen_clamp[0].u_and
CHECKS_DEMO_TREE := clock_h_w_w_1_buffer
CHECKS_DEMO_ROOT := clock_root_buffer

# $(call checks_expect_fail,name,target and variables,pattern that the failure must show[,output folder])
checks_expect_fail = if $(MAKE) --no-print-directory $(2) CHECKS_OUT=$(CHECKS_DEMOS)/$(or $(4),$(1)) \
  CHECKS_PENDING=$(CHECKS_DEMOS)/pending > $(CHECKS_DEMOS)/$(1).log 2>&1; then \
  echo "demo $(1): PASSED, the check does not see its fault"; failed=1; \
  elif ! grep -q -E '$(3)' $(CHECKS_DEMOS)/$(1).log; then \
  echo "demo $(1): failed without naming its fault ($(3)), see $(CHECKS_DEMOS)/$(1).log"; failed=1; \
  else echo "demo $(1): fails as it must ($$(grep -m1 -E '$(3)' $(CHECKS_DEMOS)/$(1).log))"; fi

# the faults: a tighter period, an output without its delay and a constraint that matches nothing; a weak
# buffer in one branch of the H-tree, or at the root; SLVT for every RVT cell; rows cut to two thirds of the core; one clamp out
$(CHECKS_DEMOS)/tight.sdc: $(CHECKS_SDC_func) constraints/sre_top_ports.sdc
	@mkdir -p $(@D)
	@grep -v '^set_output_delay .*$$frz_outputs$$' constraints/sre_top_ports.sdc > $(CHECKS_DEMOS)/ports.sdc
	@sed -e 's/^set clk_period 666$$/set clk_period 450/' \
	  -e 's|^source constraints/sre_top_ports.sdc$$|source $(abspath $(CHECKS_DEMOS))/ports.sdc|' $< > $@
	@grep -q '^set clk_period 450$$' $@
	@grep -q 'ports.sdc$$' $@
	@echo 'set_false_path -to [get_ports frz_none]' >> $@

$(CHECKS_DEMOS)/weak_tree.v: $(CHECKS_PREP)/sre_top.v
	@mkdir -p $(@D)
	@sed -E 's/^ BUFx[0-9a-z]+_ASAP7_75t_(R|L) $(CHECKS_DEMO_TREE) \(/ HB4xp67_ASAP7_75t_\1 $(CHECKS_DEMO_TREE) (/' $< > $@
	@grep -q '^ HB4xp67_ASAP7_75t_. $(CHECKS_DEMO_TREE) (' $@

$(CHECKS_DEMOS)/slow_root.v: $(CHECKS_PREP)/sre_top.v
	@mkdir -p $(@D)
	@sed -E 's/^ BUFx[0-9a-z]+_ASAP7_75t_(R|L) $(CHECKS_DEMO_ROOT) \(/ HB1xp67_ASAP7_75t_\1 $(CHECKS_DEMO_ROOT) (/' $< > $@
	@grep -q '^ HB1xp67_ASAP7_75t_. $(CHECKS_DEMO_ROOT) (' $@

$(CHECKS_DEMOS)/slvt.v: FORCE
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CHECKS_PART_VERILOG) > $@

$(CHECKS_DEMOS)/short_rows.def: FORCE
	@mkdir -p $(@D)
	@awk '/^ROW / { rows[++count] = $$0; if ($$5 > top) top = $$5; next } \
	  /^COMPONENTS / { for (i = 1; i <= count; i++) { split(rows[i], field, " "); \
	    if (field[5] < top * 2 / 3) print rows[i] } } { print }' $(CHECKS_PART_DEF) > $@

$(CHECKS_DEMOS)/unclamped.v: FORCE
	@mkdir -p $(@D)
	@python3 scripts/own_checks.py unclamp $(CHECKS_TOP_VERILOG) --clamp '$(CHECKS_DEMO_CLAMP)' --out $@

CHECKS_DEMO_FLAT := CHECKS_MODES=func CHECKS_CORNERS=SS CHECKS_SDC_func=$(CHECKS_DEMOS)/tight.sdc \
  CHECKS_FLAT_TOP_NETLIST=$(CHECKS_DEMOS)/weak_tree.v

own-checks-demos: $(addprefix $(CHECKS_DEMOS)/,tight.sdc weak_tree.v slow_root.v slvt.v short_rows.def unclamped.v)
	@: > $(CHECKS_DEMOS)/pending
	@failed=0; \
	$(call checks_expect_fail,flat_missing,flat-timing-top CHECKS_TOP_DEF=$(CHECKS_DEMOS)/missing.def,missing.def is missing); \
	$(call checks_expect_fail,flat_period,flat-timing-top $(CHECKS_DEMO_FLAT),FAIL +flat-timing/func/SS/setup,flat); \
	$(call checks_expect_fail,flat_unconstrained,flat-timing-top $(CHECKS_DEMO_FLAT),FAIL +flat-timing/func/SS/unconstrained,flat); \
	$(call checks_expect_fail,flat_unmatched,flat-timing-top $(CHECKS_DEMO_FLAT),FAIL +flat-timing/func/SS/constraints.*frz_none,flat); \
	$(call checks_expect_fail,flat_gates_held,flat-timing-top CHECKS_MODES=shift CHECKS_CORNERS=SS \
	  CHECKS_OPEN_GATES=0,FAIL +flat-timing/shift/SS/unclocked); \
	$(call checks_expect_fail,clock_weak_tree,clock-tree-check $(CHECKS_DEMO_FLAT),FAIL +clock-tree/SS/skew,flat); \
	$(call checks_expect_fail,clock_slow_root,clock-tree-check CHECKS_CORNERS=SS \
	  CHECKS_FLAT_TOP_NETLIST=$(CHECKS_DEMOS)/slow_root.v,FAIL +clock-tree/SS/insertion); \
	$(call checks_expect_fail,vt_slvt,vt-share CHECKS_PART_VERILOG=$(CHECKS_DEMOS)/slvt.v,FAIL +vt-share/sre_part); \
	$(call checks_expect_fail,vt_missing,vt-share CHECKS_PART_VERILOG=$(CHECKS_DEMOS)/missing.v,missing); \
	$(call checks_expect_fail,utilization_rows,utilization CHECKS_PART_DEF=$(CHECKS_DEMOS)/short_rows.def,FAIL +utilization/sre_part/short_rows); \
	$(call checks_expect_fail,clamp_removed,clamp-check CHECKS_TOP_VERILOG=$(CHECKS_DEMOS)/unclamped.v,u_part6/scan_out\[0\] reaches); \
	exit $$failed
