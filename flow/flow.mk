FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/recombiner/base
FLOW_RTL = $(sort $(wildcard rtl/*.sv))

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS
# unless it is given on the command line. RVT is read only for the port
# driver that the constraints name.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
FLOW_CONSTRAINTS = constraints/flow.sdc $(sort $(wildcard constraints/*.tcl))

# Thread counts are fixed, so that a stage repeats exactly.
FLOW_CORES = 4
ROUTE_CORES = 12
ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) $(FLOW_ARGS)
ORFS = $(ORFS_CALL) NUM_CORES=$(FLOW_CORES)
ORFS_ROUTE = $(ORFS_CALL) NUM_CORES=$(ROUTE_CORES)

# A stage is redone when the hash of its inputs changes, whatever the
# timestamps say.
define flow_hash
	@mkdir -p $(FLOW_BUILD)
	@cat $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan global_place place cts grt route finish eco FORCE
.PHONY: check_global_place check_floorplan_gp check_floorplan check_targets crossing_bounds clock_arrivals flow_clean

synth: $(FLOW_BUILD)/synth.stamp
floorplan: $(FLOW_BUILD)/floorplan.stamp
global_place: $(FLOW_BUILD)/global_place.stamp
place: $(FLOW_BUILD)/place.stamp
cts: $(FLOW_BUILD)/cts.stamp
grt: $(FLOW_BUILD)/grt.stamp
route: $(FLOW_BUILD)/route.stamp
finish: $(FLOW_BUILD)/finish.stamp

# The flow SDC sources its neighbours relative to itself, and the flow copies
# the SDC it is given, so it is given a file that sources the original.
$(FLOW_BUILD)/flow.sdc:
	@mkdir -p $(FLOW_BUILD)
	echo 'source $(CURDIR)/constraints/flow.sdc' > $@

# Each stage hashes only the settings up to its own section of the config.
FLOW_SETTINGS_END_synth := scan
FLOW_SETTINGS_END_floorplan := placement
FLOW_SETTINGS_END_place := clock tree
FLOW_SETTINGS_END_cts := global route
FLOW_SETTINGS_END_grt := detailed route
FLOW_SETTINGS_END_route := finish
FLOW_SETTINGS_END_finish := reports
FLOW_SETTINGS_END_eco := targets

$(FLOW_BUILD)/%_settings.mk: FORCE
	@mkdir -p $(FLOW_BUILD)
	@sed '/^# $(FLOW_SETTINGS_END_$*)$$/,$$d' $(FLOW_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
# The netlist depends on the sources and settings alone. The constraints
# first enter when the netlist is read into the database.
$(FLOW_BUILD)/netlist.hash: $(FLOW_BUILD)/synth_settings.mk FORCE
	$(call flow_hash,$(FLOW_RTL) flow/synth.tcl)

$(FLOW_BUILD)/netlist.stamp: $(FLOW_BUILD)/netlist.hash | $(FLOW_BUILD)/flow.sdc
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL' do-yosys-canonicalize do-yosys
	cp $< $@

$(FLOW_BUILD)/synth.hash: $(FLOW_BUILD)/netlist.stamp $(FLOW_BUILD)/flow.sdc FORCE
	$(call flow_hash,$(FLOW_CONSTRAINTS))

$(FLOW_BUILD)/synth.stamp: $(FLOW_BUILD)/synth.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-1_synth
	cp $< $@

# floorplan: scan replacement, size, pins, macros, taps and power grid
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.stamp $(FLOW_BUILD)/floorplan_settings.mk FORCE
	$(call flow_hash,$(FLOW_RESULTS)/1_2_yosys.v flow/floorplan.tcl flow/clock_gate_bypass.tcl flow/scan_replace.tcl flow/pins.tcl \
	  flow/macro_place.tcl flow/occ_place.tcl flow/pdn.tcl)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/floorplan.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan
	cp $< $@

# global placement with scan stitching
$(FLOW_BUILD)/global_place.hash: $(FLOW_BUILD)/floorplan.stamp $(FLOW_BUILD)/place_settings.mk FORCE
	$(call flow_hash,flow/scan_stitch.tcl)

$(FLOW_BUILD)/global_place.stamp: $(FLOW_BUILD)/global_place.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

# checks on the global placement
# They run on every call, so that a pass always belongs to the database as it
# stands.
check_global_place: $(FLOW_BUILD)/global_place.stamp
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_check

check_floorplan_gp: $(FLOW_BUILD)/global_place.stamp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

# repair and detailed placement
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/global_place.stamp $(FLOW_BUILD)/place_settings.mk FORCE
	$(call flow_hash,flow/repair.tcl flow/place.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/place.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

# clock tree and its timing repair
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/place.stamp $(FLOW_BUILD)/cts_settings.mk FORCE
	$(call flow_hash,flow/cts.tcl flow/clock_gate_split.tcl flow/cts_report.tcl \
	  flow/cts_repair.tcl flow/clock_trace.tcl)

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/cts.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts
	cp $< $@

# global route, with the fast clocks balanced on its routes
$(FLOW_BUILD)/grt.hash: $(FLOW_BUILD)/cts.stamp $(FLOW_BUILD)/grt_settings.mk FORCE
	$(call flow_hash,flow/grt.tcl flow/cts_balance.tcl flow/clock_trace.tcl)

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/grt.hash
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_1_grt
	cp $< $@

# detailed route and fill cells
# The flow's own detailed route is skipped for the stepped route of the hook,
# and only in this call, since the final report skips extraction with it.
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/grt.stamp $(FLOW_BUILD)/route_settings.mk FORCE
	$(call flow_hash,flow/route.tcl flow/route_steps.tcl)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/route.hash
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_DETAILED_ROUTE=1 do-5_2_route
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# metal fill, final database and GDS
$(FLOW_BUILD)/finish.hash: $(FLOW_BUILD)/route.stamp $(FLOW_BUILD)/finish_settings.mk FORCE
	$(call flow_hash,flow/final.tcl)

$(FLOW_BUILD)/finish.stamp: $(FLOW_BUILD)/finish.hash
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish do-gds
	cp $< $@

# ECO on the routed database
# Each round repairs the routed database before it, read with its extraction,
# and is the final stage of a variant of its own (eco, eco2, then eco3) with
# its own report, extraction and GDS. The first round's new nets are timed on
# estimates, so the second one mends what routing made of them. The third
# makes only the edits of flow/eco_targeted.tcl, for the misses that the
# second round left at sign-off.
ECO_VARIANT := eco3
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/recombiner/$(ECO_VARIANT)
eco: $(FLOW_BUILD)/$(ECO_VARIANT).stamp

# variant, source results, previous stage, variant whose DRT-1231 pins are
# cleared from the start, edit script
# In run r15 both rounds' routers stopped on the same pins, and each such stop
# costs an attempt of about 30 minutes at this size.
define eco_round
$(FLOW_BUILD)/$(1).hash: $(FLOW_BUILD)/$(3).stamp $(FLOW_BUILD)/eco_settings.mk FORCE
	$$(call flow_hash,$(5) flow/eco_route.tcl flow/route_steps.tcl)

$(FLOW_BUILD)/$(1).stamp: $(FLOW_BUILD)/$(1).hash
	mkdir -p $(FLOW_BUILD)/results/asap7/recombiner/$(1)
	cp $(2)/6_final.sdc $(FLOW_BUILD)/results/asap7/recombiner/$(1)/6_1_fill.sdc
	$$(ORFS_ROUTE) FLOW_VARIANT=$(1) DONT_USE_CELLS='$$(FLOW_DONT_USE)' run RUN_SCRIPT=$$(CURDIR)/$(5) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_ODB=$(2)/6_final.odb \
	  ECO_SOURCE_SDC=$(2)/6_final.sdc ECO_SOURCE_SPEF=$(2)/6_final.spef
	rm -f $(FLOW_BUILD)/results/asap7/recombiner/$(1)/eco_clear_pins.txt
	$(if $(4),if [ -e $(FLOW_BUILD)/results/asap7/recombiner/$(4)/eco_clear_pins.txt ]; then \
	  cp $(FLOW_BUILD)/results/asap7/recombiner/$(4)/eco_clear_pins.txt $(FLOW_BUILD)/results/asap7/recombiner/$(1)/; fi)
	for attempt in 1 2 3 4; do \
	  if $$(ORFS_ROUTE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$$$attempt \
	    ECO_CLEAR_PINS_FILE=$(FLOW_BUILD)/results/asap7/recombiner/$(1)/eco_clear_pins.txt \
	    ECO_CLEAR_ALL=$$$$([ $$$$attempt = 4 ] && echo 1 || echo 0); then break; fi; \
	  log=$(FLOW_BUILD)/logs/asap7/recombiner/$(1)/6_0_eco_route_$$$$attempt.log; \
	  if [ $$$$attempt = 4 ] || ! grep -q 'DRT-1231' $$$$log; then exit 1; fi; \
	  grep -o 'DRT-1231. Pin [^ ]*' $$$$log | cut -d' ' -f3 >> $(FLOW_BUILD)/results/asap7/recombiner/$(1)/eco_clear_pins.txt; \
	done
	$$(ORFS_ROUTE) FLOW_VARIANT=$(1) DONT_USE_CELLS='$$(FLOW_DONT_USE)' do-6_report do-gds
	cp $(FLOW_BUILD)/results/asap7/recombiner/$(1)/6_1_fill.sdc $(FLOW_BUILD)/results/asap7/recombiner/$(1)/6_final.sdc
	cp $$< $$@
endef

$(eval $(call eco_round,eco,$(FLOW_RESULTS),finish,,flow/eco.tcl))
$(eval $(call eco_round,eco2,$(FLOW_BUILD)/results/asap7/recombiner/eco,eco,eco,flow/eco.tcl))
$(eval $(call eco_round,eco3,$(FLOW_BUILD)/results/asap7/recombiner/eco2,eco2,eco2,flow/eco_targeted.tcl))

check_floorplan: $(FLOW_BUILD)/place.stamp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan

# the specification's clock and cell targets on a database of the flow
CHECK_VARIANT ?= base
CHECK_DB ?= $(FLOW_BUILD)/results/asap7/recombiner/$(CHECK_VARIANT)/6_final.odb
check_targets:
	$(ORFS) FLOW_VARIANT=$(CHECK_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl \
	  RUN_LOG_NAME_STEM=check_targets CHECK_DB=$(CHECK_DB)

# the crossings with a bound of their own: the alignment buses under each mode
# that times both fast clocks and under the flow's constraints, and the test
# inputs at the OCC synchronizers, which only the flow's constraints time
CROSSING_SDCS ?= func capture flow
crossing_bounds:
	@mkdir -p $(BUILD)/signoff/crossings
	status=0; \
	for sdc in $(CROSSING_SDCS); do \
	  $(ORFS) FLOW_VARIANT=$(CHECK_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/crossing_bounds.tcl \
	    RUN_LOG_NAME_STEM=crossing_bounds_$$sdc CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CURDIR)/constraints/$$sdc.sdc \
	    CROSSING_OCC=$$([ $$sdc = flow ] && echo 1 || echo 0) \
	    CROSSING_BOUNDS_CSV=$(CURDIR)/$(BUILD)/signoff/crossings/$$sdc.csv || status=1; \
	done; \
	exit $$status

# every fast clock sink's arrival, at its leaf driver's clock input and at
# the sink, under each parasitic model of CLOCK_MODELS (placement,
# global_routing, spef)
CLOCK_MODELS ?= placement global_routing
CLOCK_ARRIVALS_CSV ?= $(FLOW_BUILD)/clock_arrivals.csv
clock_arrivals:
	$(ORFS) FLOW_VARIANT=$(CHECK_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/clock_arrivals.tcl \
	  RUN_LOG_NAME_STEM=clock_arrivals CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	  CLOCK_MODELS='$(CLOCK_MODELS)' CLOCK_ARRIVALS_CSV=$(CLOCK_ARRIVALS_CSV)
	$(PYTHON) flow/clock_arrivals.py $(CLOCK_ARRIVALS_CSV)

flow_clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/*.stamp $(FLOW_BUILD)/*.hash

FORCE:
