# Marmot-FBC tools

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
# Stop at any constraint that fails or value that is guessed. OUT-012 stays a warning, because the kit
# marks sg13g2_slgcp_1 dont_use and the design places and infers it on purpose.
SYNTHESIZE = $(SYNTHESIS) --no-guess --allow OUT-012 $(SYNTHESIS_SCRIPT)
CONNECT_GATE_TEST = python3 tools/gate_test_enable.py
SYNTHESIS_REFERENCE = $(SYNTHESIS) ref --top marmot_fbc --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS))

# Place and route, with OpenROAD's command line and Tcl
ROUTER := laypnr
ROUTE_SCRIPT = $(ROUTER) -no_init -no_splash -exit
ROUTE_STDIN = $(ROUTER) -no_init -no_splash

# Simulation
SIMULATOR := poppy

# Equivalence
EQUIVALENCE := tools/equiv.sh
