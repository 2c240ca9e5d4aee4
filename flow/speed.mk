# the 1.1 GHz speed grade of release 1.1: make speed-TARGET makes TARGET of
# the release's flow with VARIANT=speed
SPEED_MAKE = $(MAKE) --no-print-directory VARIANT=speed

speed-%:
	$(SPEED_MAKE) $*

# SLVT is read as well, for setup repair and the clock trees, and the clock
# check takes the registers clocked apart from the speed grade's own list
ifeq ($(VARIANT),speed)
export CELL_FLAVOURS := RVT LVT SLVT
CELL_FLAVOUR_LETTERS := R L SL
OFFSET_CONFIG := signoff/$(TOP)_speed_common.toml
endif

# The speed grade's per-port flat timing with the scaled set, kept beside
# release 1.0's table after the revision as a budget record, after
# make speed-checks.
.PHONY: speed-flat-record
speed-flat-record:
	test -s build/checks_speed/final/flat_ports.csv
	cp build/checks_speed/final/flat_ports.csv runs/speed_flat_ports.csv
	python3 flow/budget/compare.py --before runs/flat_timing_ports_after.csv --after runs/speed_flat_ports.csv \
		--labels 1.0 1.3
