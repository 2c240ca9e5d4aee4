SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: the script reads its inputs from the environment
synth_run = SYNTH_TOP=$(1) SYNTH_DIR=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_MACROS="$(5)" THREADS=$(THREADS) \
	taskset -c $(CLUSTER_CPUS) $(SYNTH) --run-record $(2)/synth.record tools/synth.tcl > $(2)/synth.log 2>&1

# one layout stage: script, log, then extra environment words; the hooks file
# holds the layout tool's own commands
pnr_run = $(3) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl taskset -c $(CLUSTER_CPUS) $(PNR) -exit $(1) > $(2) 2>&1

# lint: top, sources, then the macro and cell models that it trusts unread
lint_run = $(SYNTH) lint --top $(1) --rules chip $(foreach model,$(3),--ours $(model)) $(2)

log_check = sh tools/check_log.sh $(1)

# synthesis with the named modules kept: level script, modules, folder, the
# level's environment, CPUs
units_synth_run = SYNTH_SCRIPT=$(1) SYNTH_UNITS="$(2)" SYNTH_DIR=$(3) $(4) taskset -c $(5) \
	$(SYNTH) --run-record $(3)/synth.record tools/synth_units.tcl > $(3)/synth.log 2>&1
