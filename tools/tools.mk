# ----------------------------------------------------------------------------
# tools.mk : command lines of synthesis and layout tools
# ----------------------------------------------------------------------------

# Every tool runs on THREADS threads, pinned to the CPUs of CPU_LIST
THREADS      ?= 8
CPU_LIST     ?= 0-7
PIN          := taskset -c $(CPU_LIST)

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_EFFORT ?= medium
SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = $(PIN) $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_TOOL) --version

# ============================================================================
# Layout
# ============================================================================
PNR_TOOL     := laypnr
PNR           = $(PIN) $(PNR_TOOL) -exit
PNR_VERSION   = $(PNR_TOOL) -version

# ============================================================================
# Simulation and equivalence
# ============================================================================
SIM_TOOL     := poppy
SIM_VERSION   = $(SIM_TOOL) --version
EQUIV_TOOL   := eqcheck
EQUIV_VERSION = $(EQUIV_TOOL) --version

# Procedures of the layout stages that need the router's own commands
LAYOUT_HOOKS := tools/layout_hooks.tcl

export THREADS SYNTH_EFFORT LAYOUT_HOOKS
