# Notchback-DDT build and checks

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/notchback_ddt.toml
export TMPDIR := /tmp

.PHONY: all ci signoff picture bench lanes lock model model-test cases bench reset-x lanes signoff-function signoff-early check-floorplan

all: place

# Reference model and generated cases

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Sign-off groups that need only the sources

lock:
	signoff lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: $(BUILD)/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb

# Own simulations: the bench in Verilator, the four-state reset check in Icarus

bench:
	tb/run_bench.sh

lanes:
	scripts/lanes_check.sh

reset-x:
	scripts/reset_x_check.sh

include flow/flow.mk
include flow/scan.mk
include flow/route.mk
include flow/sim_checks.mk
include flow/layout_checks.mk
include flow/views.mk

# Continuous integration: the README's test command

ci: model-test lock tap-svf-check signoff-function reset-x ci-flow signoff-early check-floorplan

# Sign-off of the routed layout and the own checks, rebuilt from the sources

# The final database is the ECO's (7_final), built from the sources by the chain above; the
# hand-off views follow the checks
signoff: $(FLOW_BUILD)/$(FINAL).gds
	FLOW_BUILD=$(FLOW_BUILD) FINAL=$(FINAL) scripts/signoff_all.sh; status=$$?; \
		$(MAKE) views FLOW_BUILD=$(FLOW_BUILD) FINAL=$(FINAL) || status=1; exit $$status

# Layout picture of the final database for the README and runs/. It reads the database as it
# stands and rebuilds no stage: a missing database is an error.
picture:
	@test -f $(FLOW_BUILD)/$(FINAL).odb || { echo "no $(FLOW_BUILD)/$(FINAL).odb: run make signoff first"; exit 1; }
	openroad -python -exit flow/unit_members.py $(FLOW_BUILD)/$(FINAL).odb $(FLOW_BUILD)/$(FINAL).members
	openroad -python -exit scripts/layout_boxes.py $(FLOW_BUILD)/$(FINAL).odb $(FLOW_BUILD)/$(FINAL).boxes \
		$(FLOW_BUILD)/$(FINAL).members
	klayout -zz -rd boxes=$(FLOW_BUILD)/$(FINAL).boxes -rd png=runs/$(FINAL).png -r scripts/layout_png.py
