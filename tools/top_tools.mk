# top synthesis, with the cluster as a black box
top_synth_run = SYNTH_DIR=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_MACROS="$(4)" \
	CLUSTER_LIB="$(5)" CLUSTER_LEF="$(6)" THREADS=$(TOP_THREADS) \
	taskset -c $(TOP_CPUS) $(SYNTH) --run-record $(1)/synth.record tools/top_synth.tcl > $(1)/synth.log 2>&1

# one top layout stage: script, log, then extra environment words; the hooks
# give the flow scripts the layout tool's own commands
TOP_HOOKS := tools/top_hooks.tcl
top_pnr_run = env $(3) THREADS=$(TOP_THREADS) LAYOUT_HOOKS=$(TOP_HOOKS) taskset -c $(TOP_CPUS) $(PNR) -exit $(1) > $(2) 2>&1

# equivalence of the cluster's last CI netlist with its RTL: placed database, synthesis stages, RTL
equiv_cluster_run = THREADS=$(TOP_THREADS) taskset -c $(TOP_CPUS) sh tools/eqcheck_cluster.sh $(1) $(2) $(3)

# a change mapped onto the spare cells' kinds: folder, top module, source, kinds,
# constraints with the inputs' arrivals
change_map_run = SPARE_KINDS="$(4)" CHANGE_TOP=$(2) CHANGE_RTL="$(3)" CHANGE_SDC=$(5) CHANGE_NETLIST=$(1)/change.v \
	taskset -c $(TOP_CPUS) $(SYNTH) tools/eco_map.tcl > $(1)/change.log 2>&1
