# Bainbridge-BEVP

SIGNOFF_CONFIG := signoff/bevp.toml

.PHONY: all test bench mutants wrap xcheck early floorplan-targets signoff

all: test

-include flow/flow.mk
-include flow/scan.mk
-include flow/back.mk
-include flow/views.mk

# Function checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

# Range-bit bench: the bench of tb/ with the runs of tests/wrap/
wrap:
	scripts/own_check.sh wrap scripts/wrap_bench.sh

# Four-state reset check
xcheck:
	scripts/own_check.sh xcheck scripts/xcheck.sh

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb --out build/signoff-early

# Floorplan and scan targets of the placed design
floorplan-targets: place
	scripts/own_check.sh check_floorplan $(MAKE) --no-print-directory check_floorplan

# Continuous integration: function, coverage and mutants, range-bit bench,
# reset check, flow through placement
#
# The function checks and the reset check need one core each, so .ci/run
# runs them beside synthesis and placement with make -j.
test: mutants wrap xcheck early floorplan-targets

# Whole sign-off from a clean checkout
#
# The project's own checks run first, each through own_check.sh, so that a
# miss listed in tb/pending is reported and the run goes on.
signoff: gds
	scripts/own_check.sh scan_flush $(MAKE) --no-print-directory scan_flush
	scripts/own_check.sh scan_flush_final $(MAKE) --no-print-directory scan_flush_final
	scripts/own_check.sh wrap scripts/wrap_bench.sh
	scripts/own_check.sh xcheck scripts/xcheck.sh
	scripts/own_check.sh final_targets env CHECK_DB=$(FLOW_DIR)/10_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	scripts/own_check.sh clock_report $(MAKE) --no-print-directory clock_report
	signoff run $(SIGNOFF_CONFIG) -D database=$(FLOW_DIR)/10_final.odb \
		-D stream=$(FLOW_DIR)/10_final.gds -D netlist=$(FLOW_DIR)/1_synth.v
