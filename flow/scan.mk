# Scan stitching

.PHONY: scan scan_flush scan_flush_final

scan: $(FLOW_DIR)/6_scan.odb

$(FLOW_DIR)/6_scan.sha: $(FLOW_DIR)/5_place.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(filter-out FORCE,$^) flow/scan_stitch.tcl flow/scan_common.tcl $(flow_settings))

# The chain description is written with the database.
$(FLOW_DIR)/6_scan.odb $(FLOW_DIR)/6_scan.chains &: $(FLOW_DIR)/6_scan.sha
	$(call run,$(OPENROAD) -no_init -exit flow/scan_stitch.tcl,6_scan)

# Flush every chain through the stitched netlist
scan_flush: $(FLOW_DIR)/6_scan.odb $(FLOW_DIR)/6_scan.chains
	$(call run,scripts/scan_flush.sh --db $(FLOW_DIR)/6_scan.odb --chains $(FLOW_DIR)/6_scan.chains --work $(FLOW_DIR)/scan_flush,scan_flush)

# Flush every chain through the final netlist, which holds the clock gate
# copies and delay buffers of the tree stage and the chain order that it
# chose
scan_flush_final: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/7_cts.chains
	$(call run,scripts/scan_flush.sh --db $(FLOW_DIR)/10_final.odb --chains $(FLOW_DIR)/7_cts.chains --work $(FLOW_DIR)/scan_flush_final,scan_flush_final)
