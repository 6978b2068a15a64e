# ----------------------------------------------------------------------------
# sim.mk : simulator and netlist command lines of scan and reset checks
# ----------------------------------------------------------------------------

# Scan and reset simulations run on SIM_THREADS threads, pinned to SIM_CPUS
SIM_THREADS ?= 2
SIM_CPUS    ?= 0-1
SIM_TIMEOUT ?= 900
SIM_PIN     := taskset -c $(SIM_CPUS)

# ============================================================================
# Simulation
# ============================================================================
# Four states, every register unknown at the start. Gate netlists run
# without the cells' specify blocks, as zero-delay logic.
SIM_RTL      = $(SIM_PIN) timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_GATES    = $(SIM_RTL) -nospecify
# one run on one thread, for runs side by side; the caller pins them
SIM_ONE      = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads 1 --build-threads 1
SIM_TOP      = --top

# ============================================================================
# Netlists and chain tracing from layout databases
# ============================================================================
NETLIST_RUN  = $(SIM_PIN) timeout $(SIM_TIMEOUT) $(PNR_TOOL) -exit
