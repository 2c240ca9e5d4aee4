# simulation in four states: option file, top module, log; exits non-zero on
# $error or a failed assertion. Netlists run with the cells' timing paths off.
SIM_THREADS := 3
SIM_CPUS ?= 12-14
sim_rtl_run = taskset -c $(SIM_CPUS) $(SIM) sim --threads $(SIM_THREADS) -f $(1) --top $(2) > $(3) 2>&1
sim_netlist_run = taskset -c $(SIM_CPUS) $(SIM) sim -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) > $(3) 2>&1

# a layout session on the simulation's CPUs: script, log, environment words
sim_pnr_run = env $(3) taskset -c $(SIM_CPUS) $(PNR) -exit $(1) > $(2) 2>&1
