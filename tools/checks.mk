# SIMULATOR OF THE OWN CHECKS
# Four-state runs of the scan, reset and power testbenches. Without specify blocks, the kit's cells
# switch in zero time. Extra --top options and plusargs go in MORE.

CHECK_SIM_THREADS ?= $(TOOL_THREADS)

# $(call check_sim,DIR,TOP,MORE): compiles and runs the files listed in DIR/files.f, log in DIR/sim.log
check_sim = poppy sim -f $(1)/files.f --top $(2) --timescale 1ns/1ps -nospecify $(addprefix -D,$(RTL_DEFINES)) \
  --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --cache $(1)/cache $(3) > $(1)/sim.log 2>&1

# EQUIVALENCE VERDICT
# A bad case of an equivalence check must end in a proven difference, since a run with no answer fails too.
EQUIV_DIFFERENCE := NOT-EQUIVALENT

# FAULT SIMULATION
# One fault a run, on one thread, in the pattern bench with the instrumented netlist. Every table and
# register starts at 0, so that faulty and fault-free runs start from the same known state and no stuck
# clock leaves its flops unknown. $(call fault_sim,DIR,DUT): the command without its plusargs; the first
# run compiles into DIR/cache and the others reuse it.
fault_sim = poppy sim -f $(1)/files.f --top dfe_pattern_tb --timescale 1ns/1ps -nospecify -initreg 0 --x-initial 0 \
  -DPATTERN_DUT=$(2) $(addprefix -D,$(RTL_DEFINES)) --threads 1 --build-threads $(CHECK_SIM_THREADS) --cache $(1)/cache
