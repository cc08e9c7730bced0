# ===========================================================================
# tools.mk : commands of the design tools
# ===========================================================================

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------
THREADS ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(SYNTHESIZE) TOP OUT_DIR RTL_FILES
SYNTHESIZE := gatesyn tools/synth.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# $(LAYOUT) SCRIPT runs one OpenROAD script and exits
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit

# sourced by the layout scripts after the design is read
LAYOUT_HOOKS := tools/hooks.tcl
TOP_LAYOUT_HOOKS := tools/hooks_top.tcl
ECO_LAYOUT_HOOKS := tools/hooks_eco.tcl

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(PROVE) TOP WORK_DIR NETLIST RTL_FILES
PROVE := tools/prove.sh

# $(PROVE_ECO) TOP WORK_DIR BASE_NETLIST ECO_NETLIST CLOCKS THREADS BLOCK_LIBERTY_FILES
PROVE_ECO := tools/prove_eco.sh

# $(PROVE_METAL) TOP WORK_DIR NETLIST HINT_DIRS CLOCKS THREADS RTL_FILES
PROVE_METAL := tools/prove_metal.sh

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
SIMULATE := poppy sim --threads 4

# The same simulator with the design's assertions left out, for runs from an
# unknown state, in which a registered reset is still unknown at the first
# edge and so does not disable them.
SIMULATE_NO_ASSERT := $(SIMULATE) --no-assert
