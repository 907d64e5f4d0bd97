RESET_QUERY_NETLISTS ?= build/sre_part/final.v build/sre_top/final.v
RESET_QUERY_LIBS := $(foreach vt,RVT LVT SLVT,--liberty $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: async-reset-query async-reset-demo

# every flop resets synchronously, so a cell with a clear or preset pin in a final netlist is an error
async-reset-query:
	python3 scripts/async_flops.py $(RESET_QUERY_LIBS) $(RESET_QUERY_NETLISTS)

# the query must fail on the partition's netlist with one scan flop swapped for a flop with clear and preset
async-reset-demo:
	@mkdir -p build/demos
	sed '0,/SDFHx[0-9]_ASAP7_75t_[RL] /s//DFFASRHQNx1_ASAP7_75t_R /' build/sre_part/final.v > build/demos/async_reset.v
	@if python3 scripts/async_flops.py $(RESET_QUERY_LIBS) build/demos/async_reset.v; then \
	  echo "async-reset-demo: the query passed a flop with an asynchronous reset"; exit 1; \
	else echo "async-reset-demo: fails as expected"; fi

# the four-state reset runs again on the final netlists, which gate-tests takes from placement
RESET_FINAL_OUT ?= build/scan/final

.PHONY: reset-gate-final

reset-gate-final:
	@failed=0; for target in xreset-top xoff-top; do \
	  $(MAKE) --no-print-directory $$target GATE_OUT=$(RESET_FINAL_OUT) SCAN_TOP_NETLIST=build/sre_top/final.v \
	    SCAN_PART_NETLIST=build/sre_part/final.v || failed=1; done; exit $$failed
