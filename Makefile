# Bainbridge-BEVP

SIGNOFF_CONFIG := signoff/bevp.toml

.PHONY: all test bench mutants xcheck early signoff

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
	scripts/xcheck.sh

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb

# Continuous integration: function, reset check, flow through placement
test: bench xcheck early check_floorplan

# Whole sign-off from a clean checkout
signoff:
	signoff run $(SIGNOFF_CONFIG)
