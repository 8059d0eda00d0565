# Netlist simulation with Poppy, in four states from an unknown start, with the specify blocks
# of the kit's cell models off

POPPY ?= poppy

NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_SEED    ?= 1

# $(call netlist_sim,BENCH_TOP,INCLUDE_DIR,FILES_AND_PLUSARGS)
netlist_sim = $(POPPY) sim -nospecify --threads $(NETLIST_SIM_THREADS) --seed $(NETLIST_SIM_SEED) \
              --top $(1) +incdir+$(2) $(3)
