SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := trowel_mrb
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_SHIFT_CONFIG := signoff/$(TOP)_shift.toml
EARLY_CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 4
CI_SIM_JOBS ?= 6
# the layout that sign-off and the checks of the final layout read: the ECO
# stage's, which that stage makes from the routed database
MRB_SIGNOFF_LAYOUT ?= eco
PLACED_ODB ?= $(BUILD)/flow/results/asap7/$(TOP)/base/3_6_place_repair_timing.odb

export TMPDIR := /tmp

# recipes call make through this name, so that a dry run (make -n) runs no
# recipe line; make runs every line that names $(MAKE) even under -n
SUBMAKE = $(MAKE) --no-print-directory

include $(wildcard mk/*.mk)

.PHONY: help ci ci-signoff ci-flow early bench mutants coverage signoff clean

help:
	@echo "make ci          checks run on every landing (bench, mutants, flow to placement, early sign-off, floorplan check)"
	@echo "make bench       signoff lock, design and bench"
	@echo "make model       Murphi protocol models"
	@echo "make xcheck      four-state reset simulation"
	@echo "make stagger-deep  stagger run at a replica queue depth of 64"
	@echo "make rtl-faults  ring run on copies of the RTL with one-line faults, each must fail"
	@echo "make synth | floorplan | place"
	@echo "make signoff     full rebuild and sign-off"

$(BUILD):
	mkdir -p $(BUILD)

bench: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-mutants

coverage: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff-coverage

ci-signoff: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIM_JOBS) --out $(BUILD)/signoff-ci

early: | $(BUILD)
	signoff run $(EARLY_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff-early

# the flow half runs beside the simulation half, each step after the last
ci-flow: | $(BUILD)
	$(SUBMAKE) xcheck
	$(SUBMAKE) stagger-deep
	$(SUBMAKE) rtl-faults
	$(SUBMAKE) place
	$(SUBMAKE) check-floorplan check-floorplan-bad
	$(SUBMAKE) check-constraints-bad
	$(SUBMAKE) early

# ORFS is not safe under a parallel make, so the simulation half runs as a
# background job of its own and its log is printed when both halves are done
ci: | $(BUILD)
	( $(SUBMAKE) ci-signoff > $(BUILD)/ci-signoff.log 2>&1 ; echo $$? > $(BUILD)/ci-signoff.rc ) & \
	$(SUBMAKE) ci-flow ; flow=$$? ; \
	wait ; cat $(BUILD)/ci-signoff.log ; \
	echo "ci: flow half exit $$flow, simulation half exit $$(cat $(BUILD)/ci-signoff.rc)" ; \
	test $$flow -eq 0 && test "$$(cat $(BUILD)/ci-signoff.rc)" = 0
	@echo "ci: all steps passed"

clean:
	rm -rf $(BUILD)/*
