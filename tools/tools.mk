GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# versions enter the content hash of every stage that a tool runs
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

# cells that synthesis must not use: the platform's own list, the scan flops (swapped in later) and
# DFFHQx4, which has no scan twin
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call synthesize,top,files,sdc,out folder,libraries,reset inputs,cpus,threads[,black boxes])
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_LIBS='$(5)' \
  SYNTH_RESET='$(6)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(8)' SYNTH_BLACKBOX='$(9)' \
  taskset -c $(7) $(GATESYN) tools/synth.tcl

# $(call place_and_route,script,cpus): the script reads its settings from FLOW_* in the environment
place_and_route = taskset -c $(2) $(LAYPNR) -exit $(1)

# $(call simulate,file list,top,seed)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_netlist,file list,top,seed): gate level with the kit's cell models, specify blocks off
simulate_netlist = $(POPPY) sim -nospecify --threads 4 -f $(1) --top $(2) --seed $(3)

# $(call prove,job file): run in the job's own folder, with the inputs one folder below
prove = $(EQCHECK) --config $(1)
