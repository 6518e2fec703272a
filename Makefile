# Bainbridge-BEVP

SIGNOFF_CONFIG := signoff/bevp.toml

.PHONY: all test bench mutants xcheck early floorplan-targets signoff

all: test

-include flow/flow.mk
-include flow/scan.mk
-include flow/back.mk

# Function checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

# Four-state reset check
xcheck:
	scripts/own_check.sh xcheck scripts/xcheck.sh

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb --out build/signoff-early

# Floorplan and scan targets of the placed design
floorplan-targets: place
	scripts/own_check.sh check_floorplan $(MAKE) --no-print-directory check_floorplan

# Continuous integration: function and mutants, reset check, flow through
# placement
test: mutants xcheck early floorplan-targets

# Whole sign-off from a clean checkout
signoff:
	signoff run $(SIGNOFF_CONFIG)
