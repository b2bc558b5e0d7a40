VIEWS_DIR := $(CURDIR)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_SCAN_MAP ?= $(FLOW_BUILD)/scan_chains.csv
# rcx extracts a routed database, placement estimates one that has no wires
VIEWS_PARASITICS ?= rcx
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift capture

VIEWS := $(addprefix $(VIEWS_DIR)/recombiner,.lef .v _pg.v .gds .png _scan_chains.csv \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc $(foreach corner,$(VIEWS_CORNERS),_$(mode)_$(corner).lib)))

VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(VIEWS_WORK) FLOW_BUILD=$(VIEWS_WORK) NUM_CORES=4 \
  VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR) run

.PHONY: views views_clean

views: $(VIEWS)

# The inputs come from a finished run, so a missing one stops here.
$(sort $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SCAN_MAP)):
	@echo "views: $@ does not exist (set VIEWS_ODB, VIEWS_GDS or VIEWS_SCAN_MAP to another run)" >&2
	@exit 1

# parasitics
$(VIEWS_DIR)/recombiner_%.spef: $(VIEWS_ODB) flow/views_load.tcl flow/write_spef.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/write_spef.tcl RUN_LOG_NAME_STEM=spef_$* \
	  VIEWS_CORNERS=$* VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_OUTPUT=$@.new
	mv $@.new $@

# constraints by mode, each read back and compared with the project's
$(VIEWS_DIR)/recombiner_%.sdc: constraints/%.sdc $(wildcard constraints/*.tcl) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/recombiner_$(corner).spef) \
  flow/views_load.tcl flow/write_sdc.tcl flow/check_sdc.tcl
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	  VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MODE=$* VIEWS_OUTPUT=$@.new \
	  VIEWS_REFERENCE=$(VIEWS_WORK)/$*_written.sdc
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/check_sdc.tcl RUN_LOG_NAME_STEM=sdc_$*_check \
	  VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MODE=$* VIEWS_OUTPUT=$@.new \
	  VIEWS_REFERENCE=$(VIEWS_WORK)/$*_written.sdc
	mv $@.new $@

# write_timing_model counts the clock port's driving cell into every arc, so
# the timing views are written from each mode's constraints without it.
$(VIEWS_WORK)/liberty_%.sdc: $(VIEWS_DIR)/recombiner_%.sdc
	test "$$(grep -c '^set_driving_cell' $<)" = 1
	grep -v '^set_driving_cell' $< > $@

# timing views, one mode and one corner a session
define liberty_view
$(VIEWS_DIR)/recombiner_$(1)_$(2).lib: $(VIEWS_WORK)/liberty_$(1).sdc $(VIEWS_DIR)/recombiner_$(2).spef \
  flow/views_load.tcl flow/shift_view_case.tcl flow/write_liberty.tcl
	$$(VIEWS_ORFS) RUN_SCRIPT=$$(CURDIR)/flow/write_liberty.tcl RUN_LOG_NAME_STEM=liberty_$(1)_$(2) \
	  VIEWS_CORNERS=$(2) VIEWS_MODE=$(1) VIEWS_SDC=$$< VIEWS_OUTPUT=$$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# slow timing views against the block's own timing of a few ports
.PHONY: liberty_compare
liberty_compare: $(VIEWS_DIR)/liberty_compare.csv

$(VIEWS_WORK)/liberty_compare_%.csv: $(VIEWS_WORK)/liberty_%.sdc $(VIEWS_DIR)/recombiner_slow.spef \
  flow/views_load.tcl flow/shift_view_case.tcl flow/liberty_compare.tcl
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/liberty_compare.tcl RUN_LOG_NAME_STEM=liberty_compare_$* \
	  VIEWS_CORNERS=slow VIEWS_MODE=$* VIEWS_SDC=$< VIEWS_OUTPUT=$@.new
	mv $@.new $@

$(VIEWS_DIR)/liberty_compare.csv: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/recombiner_$(mode)_slow.lib \
  $(VIEWS_WORK)/liberty_compare_$(mode).csv) flow/liberty_compare.py
	$(PYTHON) flow/liberty_compare.py --output $@.new \
	  $(foreach mode,$(VIEWS_MODES),--mode $(mode) $(VIEWS_DIR)/recombiner_$(mode)_slow.lib \
	  $(VIEWS_WORK)/liberty_compare_$(mode).csv)
	mv $@.new $@

$(VIEWS_DIR)/recombiner.lef: $(VIEWS_ODB) flow/write_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  VIEWS_OUTPUT=$@.new
	mv $@.new $@

$(VIEWS_DIR)/recombiner.v $(VIEWS_DIR)/recombiner_pg.v &: $(VIEWS_ODB) flow/views_load.tcl flow/write_netlist.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  VIEWS_CORNERS=slow VIEWS_OUTPUT=$(VIEWS_DIR)/recombiner.v.new VIEWS_OUTPUT_PG=$(VIEWS_DIR)/recombiner_pg.v.new
	mv $(VIEWS_DIR)/recombiner.v.new $(VIEWS_DIR)/recombiner.v
	mv $(VIEWS_DIR)/recombiner_pg.v.new $(VIEWS_DIR)/recombiner_pg.v

$(VIEWS_DIR)/recombiner_scan_chains.csv: $(VIEWS_SCAN_MAP) $(VIEWS_ODB) flow/check_scan_map.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/check_scan_map.tcl RUN_LOG_NAME_STEM=scan_map \
	  VIEWS_SCAN_MAP=$(abspath $(VIEWS_SCAN_MAP))
	cp $(VIEWS_SCAN_MAP) $@

$(VIEWS_DIR)/recombiner.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# a small picture of the layout, for the README and the run records
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(VIEWS_DIR)/recombiner.png: $(VIEWS_DIR)/recombiner.gds flow/layout_picture.py
	$(KLAYOUT_PYTHON) flow/layout_picture.py $< $@.new.png
	mv $@.new.png $@

# a floorplan picture of any database from the floorplan on: cells, macros, OCCs, clock root buffers and pin sides
OPENROAD_PYTHON ?= openroad -python -exit
FLOORPLAN_ODB ?= $(VIEWS_ODB)
FLOORPLAN_PNG ?= $(VIEWS_DIR)/recombiner_floorplan.png
FLOORPLAN_TITLE ?= $(notdir $(FLOORPLAN_ODB))
.PHONY: floorplan_picture
floorplan_picture: $(FLOORPLAN_ODB) flow/floorplan_picture.py
	@mkdir -p $(dir $(FLOORPLAN_PNG))
	$(OPENROAD_PYTHON) flow/floorplan_picture.py $< $(FLOORPLAN_PNG).new.png --title '$(FLOORPLAN_TITLE)'
	mv $(FLOORPLAN_PNG).new.png $(FLOORPLAN_PNG)

views_clean:
	rm -rf $(VIEWS_DIR)
