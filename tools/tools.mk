# Team tools and their options; the rest of the build names only the variables below

# synthesis: gatesyn runs a Tcl script whose settings come from the environment
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 4
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# layout: laypnr takes OpenROAD's commands; $(call layout,SCRIPT,LOG)
LAYOUT_TOOL := laypnr
LAYOUT_THREADS := 8
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null

# simulation: $(call simulate,FILE_LIST,TOP,LOG) runs a bench at zero delay
SIM_TOOL := poppy
simulate = $(SIM_TOOL) sim -nospecify --top $(2) -f $(1) > $(3) 2>&1

# equivalence: the reference from gatesyn, the proof by eqcheck (tools/equivalence.py)
EQUIV_THREADS := 4
equivalence = python3 tools/equivalence.py --threads $(EQUIV_THREADS)

# four-state netlist runs on a bounded number of threads: $(call simulate_threads,FILE_LIST,TOP,LOG)
SIM_THREADS := 4
simulate_threads = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(2) -f $(1) > $(3) 2>&1
