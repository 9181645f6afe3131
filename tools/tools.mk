THREADS ?= 4

# SYNTHESIS
SYNTHESIS = gatesyn
SYNTH_EFFORT ?= high
SYNTH_SCRIPT = tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's command line and Tcl, and writes a database that only it reads.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS = tools/hooks

# TIMER
TIMER = openroad -threads $(THREADS) -no_splash -exit

# SIMULATION
# Four-state gate simulation, without the cells' timing
SIMULATOR = poppy sim -nospecify --threads 1

include tools/equivalence.mk
