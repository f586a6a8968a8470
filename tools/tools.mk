# Tool commands for the make flow

THREADS ?= 4

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_RUN = tools/eqcheck.sh

# Synthesis of the pair, each stripe a black box
SYNTHESIZE_PAIR = gatesyn tools/synth_pair.tcl

# Repair on extracted wires, which the block's change stage and the pair's route script source
export ECO_REPAIR = tools/eco_repair.tcl

# Extraction and routing checks by the router's own commands, which every layout script sources
export LAYOUT_STEPS = tools/layout_steps.tcl

# Workload simulation of a netlist with activity over the whole run or a window
WORKLOAD_ACTIVITY = tools/workload_activity.sh

# Simulation of a good self-test run on a netlist with activity over the whole run or a window
BIST_ACTIVITY = tools/bist_activity.sh

# Bench runs of both levels at a chosen period, on the RTL and on netlists
BENCH_PERIOD = tools/bench_period.sh
