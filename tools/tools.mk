GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
THREADS ?= 8

# synthesis runs tools/synth.tcl, which reads its inputs from the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# every layout script of flow/ and the placement check run in the place and route tool
RUN_LAYOUT = $(LAYPNR) -exit

# that tool draws no pictures, so openroad draws them from the DEF
DRAW = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# the reset and scan checks of tests/ run in the four-state simulator, netlists without timing
POPPY ?= poppy
SIMULATE = $(POPPY) sim --threads 3
SIMULATE_NETLIST = -nospecify --timescale 1ns/1ps

# every tool above, for the check that they are on PATH
TOOLS = $(GATESYN) $(LAYPNR) $(OPENROAD) $(POPPY) $(EQCHECK)
