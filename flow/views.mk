# Hand-off views

VIEWS_INPUT ?= $(FLOW_DIR)/10_final.odb
VIEWS_CPUS ?= 12-14
views_dir := $(FLOW_DIR)/views
views_openroad = VIEWS_INPUT=$(VIEWS_INPUT) BACK_THREADS=3 taskset -c $(VIEWS_CPUS) $(OPENROAD) -no_init -exit flow/views.tcl
views_tcl = flow/views.tcl $(back_tcl)
views_modes := func shift
views_corners := SS TT FF
views_sdcs := $(foreach mode,$(views_modes),$(foreach corner,$(views_corners),$(views_dir)/bevp_$(mode)_$(corner).sdc))
views_files := $(addprefix $(views_dir)/,bevp.lef bevp_SS.lib bevp_FF.lib bevp.v bevp.phys.v bevp.spef) $(views_sdcs)

.PHONY: views netlist-throughput views-check

views: $(views_dir)/views.txt

$(views_dir):
	@mkdir -p $@

# Input stamps
.PRECIOUS: $(views_dir)/bevp_%.lib.sha $(views_dir)/bevp_%.sdc.sha

$(views_dir)/bevp.lef.sha $(views_dir)/bevp.v.sha $(views_dir)/bevp.spef.sha: $(VIEWS_INPUT) $(FLOW_DIR)/kit.sha FORCE | $(views_dir)
	$(call stamp,$(OPENROAD) -version,$(filter-out FORCE,$^) $(views_tcl))

$(views_dir)/bevp_%.lib.sha: $(VIEWS_INPUT) $(FLOW_DIR)/kit.sha FORCE | $(views_dir)
	$(call stamp,$(OPENROAD) -version,$(filter-out FORCE,$^) $(views_tcl) $(flow_constraints))

$(views_dir)/bevp_%.sdc.sha: $(VIEWS_INPUT) $(FLOW_DIR)/kit.sha FORCE | $(views_dir)
	$(call stamp,$(OPENROAD) -version,$(filter-out FORCE,$^) $(views_tcl) $(flow_constraints) constraints/bevp_shift.sdc)

# Views, one session each
$(views_dir)/bevp.lef: $(views_dir)/bevp.lef.sha
	$(call run,VIEW=lef $(views_openroad),views_lef)

$(views_dir)/bevp_%.lib: $(views_dir)/bevp_%.lib.sha
	$(call run,VIEW=lib CORNER=$* $(views_openroad),views_lib_$*)

$(views_dir)/bevp.v $(views_dir)/bevp.phys.v &: $(views_dir)/bevp.v.sha
	$(call run,VIEW=netlist $(views_openroad),views_netlist)

$(views_dir)/bevp.spef: $(views_dir)/bevp.spef.sha
	$(call run,VIEW=spef $(views_openroad),views_spef)

# One constraints file for each mode and corner, resolved on the SPEF view
$(views_dir)/bevp_%.sdc: $(views_dir)/bevp_%.sdc.sha $(views_dir)/bevp.spef
	$(call run,VIEW=sdc MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(views_openroad),views_sdc_$*)

# List every view with its hash, the GDS of the gds target among them
$(views_dir)/views.txt: $(FLOW_DIR)/10_final.gds $(views_files)
	@echo "Flow: listing the views in $@"
	@sha256sum $^ > $@

# Warm throughput of the final netlist
netlist-throughput: $(views_dir)/bevp.v
	$(call run,taskset -c $(VIEWS_CPUS) scripts/netlist_throughput.sh $< $(FLOW_DIR)/throughput,netlist_throughput)

# Read each view back with the tool that uses it
VIEWS_SIGNOFF_REPORT ?= build/signoff/bevp/report.json

views-check: $(views_dir)/views.txt
	$(call run,taskset -c $(VIEWS_CPUS) scripts/views_check.sh $(FLOW_DIR) $(VIEWS_SIGNOFF_REPORT),views_check)
