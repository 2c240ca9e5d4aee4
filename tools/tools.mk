SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
SIM_VERSION := poppy
EQUIV_VERSION := eqcheck

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: the script reads its inputs from the environment
synth_run = SYNTH_TOP=$(1) SYNTH_DIR=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_MACROS="$(5)" THREADS=$(THREADS) \
	$(SYNTH) --run-record $(2)/synth.record tools/synth.tcl > $(2)/synth.log 2>&1

# one layout stage: script, log, then extra environment words
pnr_run = $(3) THREADS=$(THREADS) $(PNR) -exit $(1) > $(2) 2>&1

lint_run = $(SYNTH) lint --top $(1) --rules chip $(2)

log_check = sh tools/check_log.sh $(1)
