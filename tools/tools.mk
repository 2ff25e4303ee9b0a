# Tools of the build, their commands and options
# The rest of the build names no tool: it calls the macros and variables below.

# Versions this build was brought up with (tools/README.rst)
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Place and route
# The flow and every layout script run in the router, which takes OpenROAD's commands.
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR = $(PNR_EXE) -no_splash -threads $(THREADS) -exit

# Synthesis
# $(call synthesize,TOP,OUT,SDC,LIBS,FILES,RESETS,BLACKBOXES) writes OUT/synth.v with the
# reports beside it. RESETS are the asynchronous reset ports. BLACKBOXES, which may be empty, are
# hardened blocks kept as instances.
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' SYNTH_FILES='$(5)' \
	SYNTH_RESETS='$(6)' SYNTH_BLACKBOXES='$(7)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(2)/synth.log || true
endef

# Equivalence
# $(call equivalence,TOP,DIR,NETLIST,LIBS,FILES,CLOCKS,HINTS) proves NETLIST equal to the RTL
# FILES with scan_en and test_mode held at 0 and the scan outputs taken off both sides (NETLIST comes without
# them). HINTS are the synthesis run's folders of stages and hints. DIR must be a real path.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/inputs/findings.txt -o $(2)/inputs/ref.v $(5) > $(2)/ref.log 2>&1 \
	  || { tail -30 $(2)/ref.log; exit 1; }
	cp $(3) $(2)/inputs/netlist.v
	cp -r $(7) $(2)/inputs/
	tclsh tools/eqcheck_job.tcl $(1) $(2) '$(4)' '$(6)' > $(2)/job.yaml
	cd $(2) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Equivalence of a mutant
# $(call mutant_equivalence,TOP,DIR,FILES,MUTANT_FILES,LIBS,CLOCKS,RESETS,CONSTANTS,BLACKBOXES,BUDGET_S)
# proves that MUTANT_FILES, synthesized without constraints, act at the ports of TOP as the RTL
# FILES do from the reset on. RESETS are held at 0 for two ticks and CONSTANTS throughout.
# BLACKBOXES, which may be empty, stay instances on both sides and are compared at their pins.
# DIR must be a real path. The checker stops after BUDGET_S seconds, and only its exit 0 passes.
define mutant_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(9),--blackbox $(box)) \
	  --findings $(2)/inputs/findings.txt -o $(2)/inputs/ref.v $(3) > $(2)/ref.log 2>&1 \
	  || { tail -30 $(2)/ref.log; exit 1; }
	$(SYNTH_TOOL) --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(9),--blackbox $(box)) \
	  --lef $(TECH_LEF) --same-polarity --threads $(THREADS) -o $(2)/inputs/netlist.v $(4) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	tclsh tools/mutant_job.tcl $(1) $(2) '$(5)' '$(6)' '$(7)' '$(8)' $(THREADS) $(10) > $(2)/job.yaml
	cd $(2) && start=$$(date +%s); $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s"; tail -3 eqcheck.log; exit $$status
endef

# Simulation
SIM = $(SIM_TOOL) sim

# $(call simulate,TOP,DEFINES,ARGUMENTS,LOG) compiles and runs TOP in four states from ARGUMENTS (sources,
# -f lists and plusargs) and writes its output to LOG. Specify blocks are left out, so that a netlist runs
# with the kit's cell models from X. It fails on $error, a failed assertion, a crash or SIM_LIMIT seconds.
SIM_LIMIT ?= 600
simulate = timeout $(SIM_LIMIT) $(SIM) --top $(1) --threads $(THREADS) -nospecify $(addprefix +define+,$(2)) \
	$(3) > $(4) 2>&1
