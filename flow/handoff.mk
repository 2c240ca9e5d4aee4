# views of release 1.1 for the chip: the cluster, and the top after the ECO;
# and of the compact derivative (VARIANT=compact), the speed grade
# (VARIANT=speed), release 1.4's spare base (VARIANT=spare) and its top
# after the metal-only ECO, release 1.5 (VARIANT=power) and release 1.6
# (VARIANT=large), each in a folder of its own
# Release 1.4's top after its metal-only ECO takes HANDOFF_CHANGE=write_dropped
# with VARIANT=spare, and a folder of its own.
HANDOFF_DIR ?= build/handoff$(if $(VARIANT),/$(VARIANT))$(if $(HANDOFF_CHANGE),_$(HANDOFF_CHANGE))
HANDOFF_TOP_DIR = $(if $(HANDOFF_CHANGE),$(WD_DIR),$(if $(VARIANT),$(TOP_DIR),$(ECO_DIR)))
HANDOFF_TOP_ENV = $(if $(HANDOFF_CHANGE),$(wd_env),$(if $(VARIANT),$(top_env),$(eco_env)))
HANDOFF_TOP_LAYOUT = $(if $(HANDOFF_CHANGE),write-dropped-gds write-dropped-final write-dropped-final-timing,\
	$(if $(VARIANT),top-gds top-final top-final-timing,eco-gds eco-final eco-final-timing))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CLUSTER = $(HANDOFF_DIR)/$(CLUSTER)
HANDOFF_TOP = $(HANDOFF_DIR)/$(TOP)

# $(call handoff_views,level): every file that the level hands off
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# $(call handoff_sdc,level,load script,session script,environment,runner,spef): each mode's
# constraints written out with the port budgets resolved on the final layout
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(call $(5),$(3),$(HANDOFF_WORK)/sdc_$(1)_$(mode).log, \
	$(4) LOAD_TCL=$(2) MODE=$(mode) SPEF=$(6) OUTPUT=$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	&& $(call log_check,$(HANDOFF_WORK)/sdc_$(1)_$(mode).log) &&) true

# The top's Liberty comes from constraints without the driving cells, so that
# the chip's own drivers time its inputs. One corner a session.
handoff_top_abstract = $(call top_pnr_run,flow/top/abstract.tcl,$(HANDOFF_WORK)/abstract_$(1).log, \
	$(HANDOFF_TOP_ENV) CORNER=$(1) VIEWS_DIR=$(HANDOFF_TOP) ABSTRACT_SDC=$(HANDOFF_WORK)/$(TOP).sdc) \
	&& $(call log_check,$(HANDOFF_WORK)/abstract_$(1).log)

.PHONY: handoff

handoff: cluster-gds cluster-abstract $(HANDOFF_TOP_LAYOUT)
	@rm -rf $(HANDOFF_CLUSTER) $(HANDOFF_TOP) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_CLUSTER) $(HANDOFF_TOP) $(HANDOFF_WORK)

# the cluster, its abstract as the top reads it
	cp $(CLUSTER_GDS) $(HANDOFF_CLUSTER)/$(CLUSTER).gds
	cp $(CLUSTER_LEF) $(CLUSTER_VIEWS)/$(CLUSTER).v $(HANDOFF_CLUSTER)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER_LIB_$(corner)) $(CLUSTER_VIEWS)/$(CLUSTER)_$(corner).spef) $(HANDOFF_CLUSTER)/
	$(call handoff_sdc,$(CLUSTER),flow/common/load.tcl,flow/common/resolve_sdc.tcl,$(cluster_env) CORNER=SS,pnr_run,$(CLUSTER_VIEWS)/$(CLUSTER)_SS.spef)

# the top after the ECO, or the variant's top
	$(call views_sdc,$(TOP)) > $(HANDOFF_WORK)/$(TOP).sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_abstract,$(corner)) &&) true
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_TOP)/$(TOP).gds
	cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_TOP)/$(TOP).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_DIR)/final_$(corner).spef $(HANDOFF_TOP)/$(TOP)_$(corner).spef &&) true
	$(call handoff_sdc,$(TOP),flow/top/load.tcl,flow/common/resolve_sdc.tcl,$(HANDOFF_TOP_ENV) CORNER=SS,top_pnr_run,$(HANDOFF_TOP_DIR)/final_SS.spef)

	@missing=0; for file in $(call handoff_views,$(CLUSTER)) $(call handoff_views,$(TOP)); do \
		test -s $$file || { echo "handoff: $$file missing or empty"; missing=1; }; \
	done; test $$missing -eq 0
	@ls -l $(HANDOFF_CLUSTER) $(HANDOFF_TOP)
	$(if $(VARIANT),,$(COMPACT_MAKE) handoff)
	$(if $(VARIANT),,$(SPEED_MAKE) handoff)
	$(if $(VARIANT),,$(SPARE_MAKE) handoff)
	$(if $(VARIANT),,$(SPARE_MAKE) handoff HANDOFF_CHANGE=write_dropped)
	$(if $(VARIANT),,$(POWER_MAKE) handoff)
	$(if $(VARIANT),,$(LARGE_MAKE) handoff)
