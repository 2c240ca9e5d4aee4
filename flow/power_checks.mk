# unit bench of the memory wrappers' gated clocks, on the patched copy
GATE_DIR := build/sim_power/gate
GATE_BENCH := tests/power/memory_gate_tb.sv
GATE_TOP := memory_gate_tb
GATE_MODELS := $(addprefix rtl/models/,ICGx1_ASAP7_75t_R.sv fakeregfile_128x64.sv fakeregfile_64x64.sv fakeram7_2048x39.sv)
GATE_OPEN := tests/cases/power_gate_bad/clock_gate_open.sv

# GATE_LIB can be set to another copy of the wrappers, for a mutated one
GATE_LIB = $(POWER_SRC)/rtl/lib
GATE_WRAPPERS = $(addprefix $(GATE_LIB)/,lane_memory.sv node_bank.sv store_memory.sv)
GATE_CLOCK_GATE = $(GATE_LIB)/clock_gate.sv

# every assertion of the three wrappers, by instance
GATE_PORT_ASSERTIONS := no_read_write_collision read_access_clocked write_access_clocked read_clock_enabled \
	write_clock_enabled
GATE_ASSERTIONS := $(foreach memory,u_lane u_bank,$(addprefix $(memory).,$(GATE_PORT_ASSERTIONS))) \
	$(addprefix u_store.,a_access_known a_write_data_known a_access_clocked a_clock_enabled)

# assertions that each bad case must fire, and no others
GATE_ACCESS_FIRED := u_lane.read_access_clocked u_lane.write_access_clocked u_bank.read_access_clocked \
	u_bank.write_access_clocked u_store.a_access_clocked
GATE_OPEN_FIRED := u_lane.read_clock_enabled u_lane.write_clock_enabled u_bank.read_clock_enabled \
	u_bank.write_clock_enabled u_store.a_clock_enabled

# $(call gate_sim,run,case,clock gate source)
# The simulator's status is kept in the run's folder for the check that follows.
define gate_sim
	@mkdir -p $(GATE_DIR)/$(1)
	@rm -f $(GATE_DIR)/$(1)/sim.log $(GATE_DIR)/$(1)/status
	@{ echo +case=$(2); for file in $(abspath $(GATE_BENCH) $(GATE_MODELS) $(GATE_WRAPPERS) $(3)); do \
		[ -f $$file ] || { echo "gate bench $(1): cannot run, no file $$file" >&2; exit 1; }; \
		echo $$file; \
	done; } > $(GATE_DIR)/$(1)/files.f
	@$(call sim_rtl_run,$(GATE_DIR)/$(1)/files.f,$(GATE_TOP),$(GATE_DIR)/$(1)/sim.log); \
		echo $$? > $(GATE_DIR)/$(1)/status
endef

# $(call gate_log,run)
gate_log = log=$(GATE_DIR)/$(1)/sim.log; \
	[ -f $$log ] && [ -r $$log ] || { echo "gate bench $(1): cannot run, no readable log $$log"; exit 1; }

# $(call gate_fired,run): the wrappers' assertions named by their full scope in
# the run's log, in sorted order
gate_fired = $$(for name in $(sort $(GATE_ASSERTIONS)); do \
	grep -qwF "$(GATE_TOP).$$name" $(GATE_DIR)/$(1)/sim.log && echo $$name; done)

# $(call gate_pass,run)
gate_pass = $(call gate_log,$(1)); fired=$(call gate_fired,$(1)); \
	if [ "$$(cat $(GATE_DIR)/$(1)/status 2>/dev/null)" = 0 ] && [ -z "$$fired" ] \
		&& [ "$$(tail -n 1 $$log)" = "GATE BENCH PASS" ]; then \
		grep '^case\|^cycles\|^lane\|^node\|^store' $$log; echo "gate bench $(1): passed"; \
	else \
		cat $$log; echo "gate bench $(1): failed"; exit 1; \
	fi

# $(call gate_fail,run,assertions): the run fails, its bench reaches a failing
# verdict, and exactly the assertions given fired
gate_fail = $(call gate_log,$(1)); fired=$$(echo $(call gate_fired,$(1))); \
	if [ "$$(cat $(GATE_DIR)/$(1)/status 2>/dev/null)" = 0 ]; then \
		cat $$log; echo "gate bench $(1): passed a bad case"; exit 1; \
	elif ! grep -q 'GATE BENCH FAIL' $$log || [ "$$fired" != "$(sort $(2))" ]; then \
		cat $$log; echo "gate bench $(1): did not fail by exactly $(sort $(2)) (fired: $$fired)"; exit 1; \
	else \
		for name in $(sort $(2)); do \
			echo "$$name fired $$(grep -cwF "$(GATE_TOP).$$name" $$log) times, first:"; \
			grep -m 1 -B 1 -wF "$(GATE_TOP).$$name" $$log; \
		done; \
		grep '^case\|^FAIL\|GATE BENCH' $$log; echo "gate bench $(1): failed by $(sort $(2)), as expected"; \
	fi

.PHONY: power-gate-sim power-gate-sim-bad

power-gate-sim: power-sources
	$(call gate_sim,good,good,$(GATE_CLOCK_GATE))
	@$(call gate_pass,good)

# accesses without their clock enables, then a gate that passes every edge under good traffic
power-gate-sim-bad: power-sources
	$(call gate_sim,access_without_clock,access_without_clock,$(GATE_CLOCK_GATE))
	@$(call gate_fail,access_without_clock,$(GATE_ACCESS_FIRED))
	$(call gate_sim,clock_gate_open,good,$(GATE_OPEN))
	@$(call gate_fail,clock_gate_open,$(GATE_OPEN_FIRED))
