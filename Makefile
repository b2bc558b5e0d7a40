SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/recombiner.toml
BUILD := build

.PHONY: test bench model occ xprop ci signoff fault_netlist

# the CI subset, also the README's test command
test: ci

ci:
	bash .ci/checks

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

model:
	$(PYTHON) model/check_synthesis.py
	$(PYTHON) model/loop_analysis.py

occ:
	bash tests/occ/run.sh $(BUILD)/occ

xprop:
	bash tests/xprop/run.sh $(BUILD)/xprop

# scan shift simulation through every chain of the final netlist
SCAN_SHIFT ?= $(PYTHON) tests/scan/run.py $(ECO_RESULTS)/6_final.v $(FLOW_BUILD)/scan_chains.csv --out $(BUILD)/signoff/scan --threads 4

# sign-off
# The flow and its ECO are brought up to date, then the sign-off command runs
# in every mode and corner on the ECO's database, followed by the project's
# own checks. Every step runs even after a failure, and any failure fails the
# target. SIGNOFF_ARGS can add --record.
signoff: eco
	status=0; \
	signoff run $(CONFIG) -D flow_build=$(SIGNOFF_FLOW_BUILD) --out $(BUILD)/signoff/full $(SIGNOFF_ARGS) || status=1; \
	bash tests/occ/run.sh $(BUILD)/signoff/occ || status=1; \
	bash tests/xprop/run.sh $(BUILD)/signoff/xprop || status=1; \
	$(SCAN_SHIFT) || status=1; \
	$(PYTHON) tests/ir/array_drop.py $(BUILD)/signoff/full/layout/final.def \
	  $(BUILD)/signoff/full/ir/VDD.voltage.csv $(BUILD)/signoff/full/ir/VSS.voltage.csv || status=1; \
	$(MAKE) --no-print-directory check_targets CHECK_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory crossing_bounds CHECK_VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status

-include flow/flow.mk
include flow/views.mk

# Sign-off reads the flow's results by a path relative to the checkout where it
# can, so that a fault planted in a copy reads the copy's own results.
SIGNOFF_FLOW_BUILD = $(patsubst $(CURDIR)/%,%,$(FLOW_BUILD))

# a fault's netlist: the flow's synthesis of the checkout's RTL, put where
# sign-off reads the final database, for faults that need no layout
fault_netlist:
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(CURDIR)/$(BUILD)/fault
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_final.odb
	cp $(BUILD)/fault/results/asap7/recombiner/base/1_synth.odb $(ECO_RESULTS)/6_final.odb
