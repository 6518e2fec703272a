# Back end of the implementation flow

CTS_INPUT ?= $(FLOW_DIR)/6_scan.odb
BACK_CPUS ?= 8-11
ROUTE_CPUS ?= 0-11
ROUTE_THREADS ?= 12
KLAYOUT ?= klayout
PYTHON ?= python3
back_openroad = taskset -c $(BACK_CPUS) $(OPENROAD)
back_stages := 7_cts 8_grt 9_route 9_eco 9_eco2 9_eco3 9_eco4 10_final
back_sessions := func.SS func.FF shift.SS shift.FF
back_tcl := flow/back_open.tcl flow/clock_sinks.tcl $(flow_settings)
platform_dir := $(FLOW_HOME)/platforms/asap7
gds_dir := $(FLOW_DIR)/gds
gds_lefs = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef [cell_lefs $$flow_vts] [macro_lefs]]' | tclsh)
gds_cells = $(shell echo 'source flow/settings.tcl; foreach vt $$flow_vts { puts $$platform_dir/gds/asap7sc7p5t_28_$${vt}_220121a.gds }' | tclsh)

.PHONY: cts groute droute eco eco2 eco3 eco4 finish gds back_report clock_report

cts: $(FLOW_DIR)/7_cts.odb
groute: $(FLOW_DIR)/8_grt.odb
droute: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/9_eco.odb
eco2: $(FLOW_DIR)/9_eco2.odb
eco3: $(FLOW_DIR)/9_eco3.odb
eco4: $(FLOW_DIR)/9_eco4.odb
finish: $(FLOW_DIR)/10_final.odb
gds: $(FLOW_DIR)/10_final.gds
back_report: $(foreach stage,$(back_stages),$(foreach session,$(back_sessions),$(FLOW_DIR)/reports/$(stage).$(session).txt))
clock_report: $(FLOW_DIR)/reports/clock.10_final.SS.txt $(FLOW_DIR)/reports/clock.10_final.FF.txt

# Input stamps
$(FLOW_DIR)/7_cts.sha: $(CTS_INPUT) $(FLOW_DIR)/6_scan.chains $(FLOW_DIR)/kit.sha FORCE
	$(call stamp,$(OPENROAD) -version,$(filter-out FORCE,$^) flow/cts.tcl flow/scan_order.tcl flow/scan_common.tcl $(back_tcl) $(flow_constraints))

$(FLOW_DIR)/8_grt.sha: $(FLOW_DIR)/7_cts.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(filter-out FORCE,$^) flow/groute.tcl $(back_tcl) $(flow_constraints))

$(FLOW_DIR)/9_route.sha: $(FLOW_DIR)/8_grt.odb FORCE
	$(call stamp,$(OPENROAD) -version; echo threads $(ROUTE_THREADS),$(filter-out FORCE,$^) flow/droute.tcl $(back_tcl))

$(FLOW_DIR)/9_eco.sha: $(FLOW_DIR)/9_route.odb FORCE
	$(call stamp,$(OPENROAD) -version; echo threads $(ROUTE_THREADS),$(filter-out FORCE,$^) flow/eco.tcl flow/extract_spef.tcl $(back_tcl) $(flow_constraints))

$(FLOW_DIR)/9_eco2.sha: $(FLOW_DIR)/9_eco.odb FORCE
	$(call stamp,$(OPENROAD) -version; echo threads $(ROUTE_THREADS),$(filter-out FORCE,$^) flow/eco2.tcl flow/extract_spef.tcl $(back_tcl) $(flow_constraints))

$(FLOW_DIR)/9_eco3.sha: $(FLOW_DIR)/9_eco2.odb FORCE
	$(call stamp,$(OPENROAD) -version; echo threads $(ROUTE_THREADS),$(filter-out FORCE,$^) flow/eco3.tcl flow/eco3_view.tcl flow/extract_spef.tcl $(back_tcl) $(flow_constraints))

$(FLOW_DIR)/9_eco4.sha: $(FLOW_DIR)/9_eco3.odb FORCE
	$(call stamp,$(OPENROAD) -version; echo threads $(ROUTE_THREADS),$(filter-out FORCE,$^) flow/eco2.tcl flow/extract_spef.tcl $(back_tcl) $(flow_constraints))

$(FLOW_DIR)/10_final.sha: $(FLOW_DIR)/9_eco4.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(filter-out FORCE,$^) flow/finish.tcl flow/route_checks.tcl $(back_tcl))

$(FLOW_DIR)/10_final.gds.sha: $(FLOW_DIR)/10_final.def $(FLOW_DIR)/kit.sha FORCE
	$(call stamp,$(KLAYOUT) -v,$(filter-out FORCE,$^) $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py $(platform_dir)/KLayout/asap7.lyt $(gds_cells))

# Stages
# The tree stage orders the chains by clock arrival and writes their new
# description with the database.
$(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/7_cts.chains &: $(FLOW_DIR)/7_cts.sha
	$(call run,CTS_INPUT=$(CTS_INPUT) $(back_openroad) -no_init -exit flow/cts.tcl,7_cts)

$(FLOW_DIR)/8_grt.odb: $(FLOW_DIR)/8_grt.sha
	$(call run,$(back_openroad) -no_init -exit flow/groute.tcl,8_grt)

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.sha
	$(call run,BACK_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) $(OPENROAD) -no_init -exit flow/droute.tcl,9_route)

# The ECO times the routed wires at three corners, mends what they miss,
# and routes the whole block again, with the route stage's threads.
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.sha
	$(call run,BACK_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) $(OPENROAD) -no_init -exit flow/eco.tcl,9_eco)

# The second round times the routed wires at three corners and changes only
# threshold voltage flavours.
$(FLOW_DIR)/9_eco2.odb: $(FLOW_DIR)/9_eco2.sha
	$(call run,BACK_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) $(OPENROAD) -no_init -exit flow/eco2.tcl,9_eco2)

# The hold round times the routed wires at FF, puts delay cells before the
# endpoints under its margins and routes the whole block again.
$(FLOW_DIR)/9_eco3.odb: $(FLOW_DIR)/9_eco3.sha
	$(call run,BACK_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) $(OPENROAD) -no_init -exit flow/eco3.tcl,9_eco3)

# The flavour round again, on the wires that the hold round routed
$(FLOW_DIR)/9_eco4.odb: $(FLOW_DIR)/9_eco4.sha
	$(call run,ECO2_FROM=9_eco3 ECO2_TO=9_eco4 BACK_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) $(OPENROAD) -no_init -exit flow/eco2.tcl,9_eco4)

$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.def &: $(FLOW_DIR)/10_final.sha
	$(call run,$(back_openroad) -no_init -exit flow/finish.tcl,10_final)

# Stream the GDS
#
# KLayout finds the LEF files of its technology relative to the DEF, so the
# run-time technology file is written for the DEF's folder. Streamed from
# anywhere else, the GDS loses its vias with only a warning. The SRAMs have
# no layout and stay empty cells.
$(FLOW_DIR)/10_final.gds: $(FLOW_DIR)/10_final.gds.sha
	@mkdir -p $(gds_dir)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/KLayout/asap7.lyt \
		--output $(gds_dir)/bevp.lyt --reference-dir $(FLOW_DIR) \
		--lef-files $(gds_lefs)
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=bevp -rd in_def=$(FLOW_DIR)/10_final.def \
		-rd in_files='$(strip $(gds_cells))' -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(gds_dir)/bevp.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,10_final_gds)

# Reports of each stage by mode and corner, and of the clock trees
define stage_report
$(FLOW_DIR)/reports/$(1).$(2).sha: $(FLOW_DIR)/$(1).odb FORCE
	$$(call stamp,$$(OPENROAD) -version,$$(filter-out FORCE,$$^) flow/back_report.tcl $$(back_tcl) $$(flow_constraints) constraints/bevp_shift.sdc)

$(FLOW_DIR)/reports/$(1).$(2).txt: $(FLOW_DIR)/reports/$(1).$(2).sha
	$$(call run,STAGE=$(1) MODE=$(basename $(2)) CORNER=$(subst .,,$(suffix $(2))) $$(back_openroad) -no_init -exit flow/back_report.tcl,$(1).$(2))
endef
$(foreach stage,$(back_stages),$(foreach session,$(back_sessions),$(eval $(call stage_report,$(stage),$(session)))))

define clock_report_rule
$(FLOW_DIR)/reports/clock.$(1).$(2).sha: $(FLOW_DIR)/$(1).odb FORCE
	$$(call stamp,$$(OPENROAD) -version,$$(filter-out FORCE,$$^) scripts/clock_report.tcl $$(back_tcl) $$(flow_constraints))

$(FLOW_DIR)/reports/clock.$(1).$(2).txt: $(FLOW_DIR)/reports/clock.$(1).$(2).sha
	$$(call run,CLOCK_DB=$(FLOW_DIR)/$(1).odb CORNER=$(2) $$(back_openroad) -no_init -exit scripts/clock_report.tcl,clock.$(1).$(2))
endef
$(foreach stage,$(back_stages),$(foreach corner,SS FF,$(eval $(call clock_report_rule,$(stage),$(corner)))))
