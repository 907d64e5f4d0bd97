GATE_OUT ?= build/scan
GATE_SEED ?= 1
GATE_TIMEOUT ?= 600

SCAN_PART_NETLIST ?= build/sre_part/3_place.v
SCAN_TOP_NETLIST ?= build/sre_top/3_place.v

# the netlist whose traced chains the simulation must match, the simulated one unless a run names another
SCAN_PART_TRACE ?= $(SCAN_PART_NETLIST)
SCAN_TOP_TRACE ?= $(SCAN_TOP_NETLIST)

SNAP_OUTPUTS := rb_wdata,rb_shift,rb_load,scan_out,sp_out_valid,sp_out_data,sp_out_word,sp_out_last
SNAP_OUTPUTS := $(SNAP_OUTPUTS),sp_in_credit,sp_busy,sp_done,sp_ckpt_valid,sp_err_crc,sp_err_fmt,sp_err_refused

CELL_LIBRARY := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_LIBRARY)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CELL_LIBRARY)/empty.v

.PHONY: scan-part scan-top xoff-top xreset-top gate-tests gate-demos

# The kit models RVT cells only. The LVT cells of the netlists get a renamed copy, without the UDPs that the
# RVT files already define.
$(GATE_OUT)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@{ cat $^; sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^; } > $@

# $(call gate_run,name,file list,bench top,netlist,generated include folder)
gate_run = \
  { echo '+incdir+$(5)'; cat $(2); echo '-v $(GATE_OUT)/cells.v'; echo $(4); } > $(GATE_OUT)/$(1).f; \
  start=$$(date +%s); \
  timeout $(GATE_TIMEOUT) $(call simulate_netlist,$(GATE_OUT)/$(1).f,$(3),$(GATE_SEED)) > $(GATE_OUT)/$(1).log 2>&1; \
  code=$$?; seconds=$$(( $$(date +%s) - start )); \
  grep -E '^(scan-|held in test|xoff-|xreset-|known)' $(GATE_OUT)/$(1).log; \
  if [ $$code -eq 0 ] && grep -qx 'GATE PASS' $(GATE_OUT)/$(1).log && ! grep -q 'FAIL' $(GATE_OUT)/$(1).log; then \
    echo "$(1): pass ($$seconds s, $(4))"; \
  else \
    echo "$(1): FAIL (exit $$code, $$seconds s, see $(GATE_OUT)/$(1).log)"; exit 1; \
  fi

# The netlists are read, never made here: their own targets run the layout flow.
$(GATE_OUT)/part/trace.log: $(GATE_OUT)/cells.v FORCE
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py $(SCAN_PART_TRACE) --cells $(GATE_OUT)/cells.v --module sre_part \
	  --chains 0:7 --svh $(GATE_OUT)/part/part_chains.svh --list $(GATE_OUT)/part/chains.txt > $@.new 2>&1 \
	  || { cat $@.new; echo "scan-part: FAIL (chains not traced)"; exit 1; }
	@mv $@.new $@

scan-part: $(GATE_OUT)/cells.v $(GATE_OUT)/part/trace.log
	@tail -1 $(GATE_OUT)/part/trace.log
	@$(call gate_run,scan-part,tests/scan/part.f,scan_part_tb,$(SCAN_PART_NETLIST),$(GATE_OUT)/part)

# The top's scan_out bits 63:0 pass the clamps from the partitions' own chains.
top_trace = python3 scripts/scan_chains.py $(1) --cells $(GATE_OUT)/cells.v --module sre_top --chains 0:79 \
  --clocks clk,pclk --block sre_part:$(GATE_OUT)/part/chains.txt --pass 'u_iso\d+\.open.*' \
  --svh $(GATE_OUT)/top/top_chains.svh --list $(GATE_OUT)/top/chains.txt \
  --probe 'seq_state:u_power_seq\.state_q\[\d\].*:QN' --probe 'clock_enable:u_clock_gate\d\.u_icg:ENA' \
  --probe 'clamp_copy:u_iso\d\.open.*:QN' --probe-svh $(GATE_OUT)/top/top_probes.svh \
  --force 'sre_part:$(SNAP_OUTPUTS)' --force-svh $(GATE_OUT)/top/top_forces.svh

$(GATE_OUT)/top/trace.log: $(GATE_OUT)/part/trace.log
	@mkdir -p $(@D)
	@$(call top_trace,$(SCAN_TOP_TRACE)) > $@.new 2>&1 || { cat $@.new; echo "top: chains not traced"; exit 1; }
	@python3 scripts/scan_chains.py $(SCAN_TOP_TRACE) --cells $(GATE_OUT)/cells.v --module sre_top \
	  --probe 'flops:.*:QN' --probe-svh $(GATE_OUT)/top/top_flops.svh >> $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@

# the scan run takes the placed partition, the four-state runs its RTL
scan-top: $(GATE_OUT)/cells.v $(GATE_OUT)/top/trace.log
	@grep 'scan flops on' $(GATE_OUT)/top/trace.log
	@$(call gate_run,scan-top,tests/scan/top.f,scan_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(GATE_OUT)/top)

xoff-top: $(GATE_OUT)/cells.v $(GATE_OUT)/top/trace.log
	@$(call gate_run,xoff-top,tests/scan/xoff.f,xoff_top_tb,$(SCAN_TOP_NETLIST),$(GATE_OUT)/top)

xreset-top: $(GATE_OUT)/cells.v $(GATE_OUT)/top/trace.log
	@$(call gate_run,xreset-top,tests/scan/xreset.f,xreset_top_tb,$(SCAN_TOP_NETLIST),$(GATE_OUT)/top)

# every run goes on to the end, and the target fails if one of them did
gate-tests:
	@failed=0; for target in scan-part scan-top xoff-top xreset-top; do \
	  $(MAKE) --no-print-directory $$target || failed=1; done; exit $$failed

# Each check run once on a netlist copy with a known fault, or on no netlist at all. The target fails if any
# of these runs passes.
GATE_DEMOS := $(GATE_OUT)/demos
mutant = python3 scripts/gate_mutants.py $(1) --cells $(GATE_OUT)/cells.v --out $(GATE_DEMOS)/$(2).v $(3) \
  >> $(GATE_DEMOS)/mutants.log
expect_fail = if $(MAKE) --no-print-directory $(1) GATE_OUT=$(GATE_DEMOS)/$(2) $(3) > $(GATE_DEMOS)/$(2).log 2>&1; \
  then echo "demo $(2): PASSED, the check does not see its fault"; failed=1; \
  else echo "demo $(2): fails as it must ($$(grep -m1 -E '^scan_chains:|^held in test: .*FAIL|^scan-(part|top): [0-9]+ passed, [1-9]|^xreset-top: [1-9]|^xoff-top: [0-9]+ unknown flop' $(GATE_DEMOS)/$(2).log))"; fi

gate-demos: $(GATE_OUT)/cells.v
	@mkdir -p $(GATE_DEMOS)
	@rm -f $(GATE_DEMOS)/mutants.log
	@$(call mutant,$(SCAN_PART_NETLIST),part_cut,--module sre_part --fault cut --chain 3 --position 500)
	@$(call mutant,$(SCAN_PART_NETLIST),part_skip,--module sre_part --fault skip --chain 5 --position 700)
	@$(call mutant,$(SCAN_TOP_NETLIST),top_skip,--module sre_top --fault skip --chain 70 --position 400)
	@$(call mutant,$(SCAN_TOP_NETLIST),top_no_hold,--module sre_top --fault no-hold)
	@$(call mutant,$(SCAN_TOP_NETLIST),top_no_reset,--module sre_top --fault no-reset --port mem_wr_valid)
	@$(call mutant,$(SCAN_TOP_NETLIST),top_clamp_inverted,--module sre_top --fault clamp-inverted --chain 32)
	@$(call mutant,$(SCAN_TOP_NETLIST),top_clamp_gated,--module sre_top --fault clamp-gated --chain 45)
	@$(call mutant,$(SCAN_TOP_NETLIST),top_clamp_lag,--module sre_top --fault clamp-lag)
	@cat $(GATE_DEMOS)/mutants.log
	@failed=0; \
	$(call expect_fail,scan-part,part_missing,SCAN_PART_NETLIST=$(GATE_DEMOS)/missing.v); \
	$(call expect_fail,scan-part,part_cut,SCAN_PART_NETLIST=$(GATE_DEMOS)/part_cut.v); \
	$(call expect_fail,scan-part,part_cut_sim,SCAN_PART_NETLIST=$(GATE_DEMOS)/part_cut.v SCAN_PART_TRACE=$(SCAN_PART_NETLIST)); \
	$(call expect_fail,scan-part,part_skip,SCAN_PART_NETLIST=$(GATE_DEMOS)/part_skip.v); \
	$(call expect_fail,scan-part,part_skip_sim,SCAN_PART_NETLIST=$(GATE_DEMOS)/part_skip.v SCAN_PART_TRACE=$(SCAN_PART_NETLIST)); \
	$(call expect_fail,scan-top,top_missing,SCAN_TOP_NETLIST=$(GATE_DEMOS)/missing.v); \
	$(call expect_fail,scan-top,top_skip,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_skip.v); \
	$(call expect_fail,scan-top,top_skip_sim,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_skip.v SCAN_TOP_TRACE=$(SCAN_TOP_NETLIST)); \
	$(call expect_fail,scan-top,top_no_hold,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_no_hold.v); \
	$(call expect_fail,scan-top,top_clamp_inverted,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_clamp_inverted.v); \
	$(call expect_fail,scan-top,top_clamp_inverted_sim,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_clamp_inverted.v SCAN_TOP_TRACE=$(SCAN_TOP_NETLIST)); \
	$(call expect_fail,scan-top,top_clamp_gated,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_clamp_gated.v); \
	$(call expect_fail,xreset-top,top_no_reset,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_no_reset.v); \
	$(call expect_fail,xoff-top,top_clamp_lag,SCAN_TOP_NETLIST=$(GATE_DEMOS)/top_clamp_lag.v); \
	exit $$failed
