LEC_CPUS ?= 0-7
LEC_THREADS ?= 8
LEC_WALL ?= 1800

empty :=
space := $(empty) $(empty)
comma := ,

# $(call yaml_list,words): ['a', 'b']
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))]

design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))

# eqcheck refuses a path through a symbolic link, and build/ is one
lec_folder = $(shell realpath -m $(1))

# $(call lec_reference,top,libraries,files,more options): written into in/ of the target's folder
lec_reference = $(call timed,$(@D)/ref.log,$(GATESYN) ref --top $(1) $(addprefix --lib ,$(2)) $(4) \
  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(3)); \
  grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(@D)/findings.txt || true

# $(call lec_job,top,libraries,clocks,more lines)
lec_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: $(call yaml_list,$(2))" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: $(call yaml_list,$(3))" \
  "constants: {scan_en: 0}" \
  "threads: $(LEC_THREADS)" \
  "budget_wall_s: $(LEC_WALL)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  $(4)

# $(call lec_run,folder): only exit 0 passes, and the outer time-out catches a run that overstays its budget
lec_run = $(call timed,$(1)/run.log,cd $(1) && timeout --kill-after=60 $$(( $(LEC_WALL) + 300 )) \
  taskset -c $(LEC_CPUS) $(call prove,job.yaml)); grep -h 'Verdict' $(1)/eqcheck.log; cat $(1)/run.log.time

.PHONY: lec-part lec-top

# partition against its own RTL
LEC_PART_WORK ?= build/lec/part
LEC_PART_STAGE ?= 6_route
LEC_PART_NETLIST ?= $(PART_BUILD)/$(LEC_PART_STAGE).v
LEC_PART_DIR := $(call lec_folder,$(LEC_PART_WORK))
LEC_PART_RTL := $(call design_files,designs/sre_part.json)

$(PART_BUILD)/$(LEC_PART_STAGE).v: $(PART_BUILD)/$(LEC_PART_STAGE).def ;

$(LEC_PART_DIR)/in/ref.v: $(LEC_PART_RTL) designs/sre_part.json tools/equiv.mk
	@$(call lec_reference,sre_part,$(PART_LIBS),$(LEC_PART_RTL))

$(LEC_PART_DIR)/in/net.v: $(LEC_PART_NETLIST) scripts/remove_ports.py FORCE
	mkdir -p $(@D)
	python3 scripts/remove_ports.py $< $@ --top sre_part --port scan_out
	rm -rf $(@D)/stages
	cp -r $(PART_BUILD)/synth/stages $(@D)/stages

lec-part: $(LEC_PART_DIR)/in/ref.v $(LEC_PART_DIR)/in/net.v
	@$(call lec_job,sre_part,$(PART_LIBS),clk,"hints: ['in/stages']") > $(LEC_PART_DIR)/job.yaml
	@$(call lec_run,$(LEC_PART_DIR))

# top against its own RTL, with every partition a black box compared at its pins
LEC_TOP_WORK ?= build/lec/top
LEC_TOP_STAGE ?= 3_place
LEC_TOP_NETLIST ?= $(TOP_BUILD)/$(LEC_TOP_STAGE).v
LEC_TOP_DIR := $(call lec_folder,$(LEC_TOP_WORK))
LEC_TOP_RTL := $(call design_files,designs/sre_top.json)
LEC_TOP_LIBS := $(call slow_libs,$(TOP_VTS))

$(TOP_BUILD)/$(LEC_TOP_STAGE).v: $(TOP_BUILD)/$(LEC_TOP_STAGE).def ;

$(LEC_TOP_DIR)/in/ref.v: $(LEC_TOP_RTL) designs/sre_top.json tools/equiv.mk
	@$(call lec_reference,sre_top,$(LEC_TOP_LIBS),$(LEC_TOP_RTL),--blackbox sre_part)

$(LEC_TOP_DIR)/in/net.v: $(LEC_TOP_NETLIST) scripts/remove_ports.py FORCE
	mkdir -p $(@D)
	python3 scripts/remove_ports.py $< $@ --top sre_top --port scan_out

# The top's synthesis stages hold sre_part as a library cell, which the box of the reference shadows, so the
# proof runs without hints. The two clocks need control_rule off, which leaves crossings to the sign-off.
lec-top: $(LEC_TOP_DIR)/in/ref.v $(LEC_TOP_DIR)/in/net.v
	@$(call lec_job,sre_top,$(LEC_TOP_LIBS),clk pclk,"control_rule: off") > $(LEC_TOP_DIR)/job.yaml
	@$(call lec_run,$(LEC_TOP_DIR))
