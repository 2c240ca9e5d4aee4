# unit bench of the large-model store's bank clock gates, on the derivative's copy
STORE_BANK_DIR := build/sim_large/store_bank
STORE_BANK_BENCH := tests/power/store_bank_tb.sv
STORE_BANK_TOP := store_bank_tb
STORE_BANK_MODELS := rtl/models/fakeram7_2048x39.sv rtl/models/ICGx1_ASAP7_75t_R.sv
STORE_BANK_SOURCES := rtl/top/model_store.sv rtl/top/secded_encoder.sv rtl/top/secded_decoder.sv \
	rtl/lib/store_memory.sv rtl/lib/clock_gate.sv
STORE_BANK_CASES := tests/cases/store_bank_bad
STORE_BANK_TIMEOUT := 300

# bad cases: patch of the copy, the bench's checks that must fail, in sorted
# order and joined by +, and the assertion that must fire at every memory, if any
STORE_BANK_BAD := bank_one_gate_open:clock bank_one_enable_open:clock+read select_port_stage:read \
	select_stuck_low:read enables_unreset:idle+reset gate_without_scan:shift shift_reaches_array:shift \
	gate_open:clock+idle:a_clock_enabled
STORE_BANK_MEMORIES := $(foreach position,0 1 2 3,$(foreach bank,0 1,g_memory[$(position)].g_bank[$(bank)].u_memory))
store_bank_assertions = $(if $(1),$(sort $(foreach memory,$(STORE_BANK_MEMORIES),$(STORE_BANK_TOP).u_store.$(memory).$(1))))

# $(call store_bank_sim,run,patch or nothing)
# A patched run takes its own copy of the sources. The simulator's status and
# the run's time in milliseconds are kept in the run's folder.
define store_bank_sim
run=$(STORE_BANK_DIR)/$(1); rm -rf $$run && mkdir -p $$run || exit 1; \
for file in $(STORE_BANK_BENCH) $(STORE_BANK_MODELS) $(2) $(addprefix $(LARGE_SRC)/,$(STORE_BANK_SOURCES)); do \
	[ -f $$file ] || { echo "store bank bench $(1): cannot run, no file $$file"; exit 1; }; \
done; \
src=$(abspath $(LARGE_SRC)); patch_file=$(2); \
if [ -n "$$patch_file" ]; then \
	src=$(abspath $(STORE_BANK_DIR)/$(1)/src); \
	for file in $(STORE_BANK_SOURCES); do \
		mkdir -p $$src/$$(dirname $$file) && cp $(LARGE_SRC)/$$file $$src/$$file || exit 1; \
	done; \
	patch -d $$src -p1 --fuzz=0 --no-backup-if-mismatch < $$patch_file > $$run/patch.log 2>&1 \
		|| { cat $$run/patch.log; echo "store bank bench $(1): cannot run, $$patch_file does not apply"; exit 1; }; \
fi; \
{ for file in $(abspath $(STORE_BANK_BENCH) $(STORE_BANK_MODELS)); do echo $$file; done; \
	for file in $(STORE_BANK_SOURCES); do echo $$src/$$file; done; } > $$run/files.f; \
start=$$(date +%s%N); \
timeout $(STORE_BANK_TIMEOUT) $(call sim_rtl_run,$$run/files.f,$(STORE_BANK_TOP),$$run/sim.log); echo $$? > $$run/status; \
echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$run/milliseconds
endef

# $(call store_bank_log,run): the checks that failed and the store's
# assertions that fired, from the bench's failures line
define store_bank_log
run=$(STORE_BANK_DIR)/$(1); log=$$run/sim.log; \
if [ ! -r $$log ] || [ ! -r $$run/status ] || [ ! -r $$run/milliseconds ] || [ "$$(grep -c '^failures: ' $$log)" != 1 ]; then \
	[ -r $$log ] && tail -n 20 $$log; echo "store bank bench $(1): cannot run, no failures line in $$log"; exit 1; \
fi; \
status=$$(cat $$run/status); milliseconds=$$(cat $$run/milliseconds); \
failed=$$(sed -n 's/^failures: //p' $$log | tr ',' '\n' | awk '$$2 > 0 { print $$1 }' | sort | paste -sd+ -); \
asserted=$$(grep -o '$(STORE_BANK_TOP)\.u_store\.[^ ]*' $$log | LC_ALL=C sort -u | paste -sd' ' -)
endef

# $(call store_bank_pass,run)
define store_bank_pass
$(call store_bank_log,$(1)); \
if [ "$$status" = 0 ] && [ -z "$$failed$$asserted" ] && [ "$$(tail -n 1 $$log)" = "STORE BANK BENCH PASS" ]; then \
	grep '^cycles\|^bank\|^failures' $$log; \
	echo "store bank bench $(1): passed in $$milliseconds ms"; \
else \
	head -n 60 $$log; echo "store bank bench $(1): failed, status $$status, checks $$failed, assertions $$asserted"; exit 1; \
fi
endef

# $(call store_bank_fail,run,checks,assertion): the run fails by exactly the
# bench's checks given, and exactly the store's assertions named fire
define store_bank_fail
$(call store_bank_log,$(1)); \
if [ "$$status" = 0 ]; then \
	head -n 60 $$log; echo "store bank bench $(1): passed a bad case"; exit 1; \
elif ! grep -q 'STORE BANK BENCH FAIL' $$log || [ "$$failed" != "$(2)" ] \
	|| [ "$$asserted" != "$(call store_bank_assertions,$(3))" ]; then \
	head -n 60 $$log; echo "store bank bench $(1): did not fail by exactly $(2)$(if $(3), and $(3)) (checks $$failed, assertions $$asserted)"; exit 1; \
else \
	for check in $(subst +, ,$(2)); do grep -m 1 "^FAIL $$check:" $$log; done; \
	$(if $(3),echo "$(3) fired $$(grep -c '$(STORE_BANK_TOP)\.u_store\..*\.$(3)' $$log) times at the eight memories";) \
	grep '^failures' $$log; \
	echo "store bank bench $(1): failed by $(2), as expected, in $$milliseconds ms"; \
fi
endef

.PHONY: store-bank-sim store-bank-sim-bad

store-bank-sim:
	@$(MAKE) --no-print-directory large-sources
	@( $(call store_bank_sim,good) ) && ( $(call store_bank_pass,good) )

# every case is run and reported before the target fails
store-bank-sim-bad:
	@$(MAKE) --no-print-directory large-sources
	@status=0; \
	$(foreach case,$(STORE_BANK_BAD), \
		( $(call store_bank_sim,$(word 1,$(subst :, ,$(case))),$(STORE_BANK_CASES)/$(word 1,$(subst :, ,$(case))).patch) ) \
		&& ( $(call store_bank_fail,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case)))) ) \
		|| status=1;) \
	exit $$status
