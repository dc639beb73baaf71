# Own OpenROAD and Yosys stages for notchback_ddt: synth, floorplan, place, ci-flow

FLOW_BUILD ?= build/flow
# The database that sign-off and the own checks read: the ECO's, the scripted last stage
FINAL ?= 7_final
FLOW_SDC ?= constraints/flow.sdc
FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
FLOW_RTL ?= $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null),$(wildcard rtl/*.sv))
FLOW_LOGS := $(FLOW_BUILD)/logs

# Another SDC or file list rebuilds from synthesis, since build/ outlives a checkout
FLOW_INPUTS := $(FLOW_BUILD)/flow_inputs.txt
$(shell mkdir -p $(FLOW_BUILD); echo '$(FLOW_SDC) $(FLOW_RTL)' | cmp -s - $(FLOW_INPUTS) || echo '$(FLOW_SDC) $(FLOW_RTL)' > $(FLOW_INPUTS))
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC)
OPENROAD := openroad -no_init -exit
OPENROAD_PY := openroad -python -exit

# Sources count by content, so that a fresh checkout or an edit that changes nothing leaves the
# stages standing
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))
$(STAMPS)/%.sha: %
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# A stage fails on its exit code, on any tool error and on a constraint that matches nothing
flow_run = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }; \
	! grep -E '\[ERROR|^ERROR|^Error|STA-[0-9]+.* not found' $(2)

.PHONY: synth floorplan place ci-flow check-floorplan

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.v: $(FLOW_INPUTS) $(call stamp,$(FLOW_RTL) flow/synth.tcl flow/settings.tcl scripts/count_cells.py \
		flow/report_timing.tcl $(FLOW_SDC_FILES))
	@mkdir -p $(FLOW_LOGS)
	$(call flow_run,FLOW_RTL="$(FLOW_RTL)" $(FLOW_ENV) yosys -c flow/synth.tcl,$(FLOW_LOGS)/1_synth.log)
	cat $(FLOW_BUILD)/cell_counts.txt
	$(call flow_run,$(FLOW_ENV) FLOW_STAGE=1_synth $(OPENROAD) flow/report_timing.tcl,$(FLOW_LOGS)/1_synth_timing.log)
	grep -A1 -E '^(worst slack|tns)' $(FLOW_LOGS)/1_synth_timing.log || true

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(call stamp,$(FLOW_SDC_FILES) flow/floorplan.tcl flow/scan_replace.tcl \
		flow/macro_place.py flow/pin_place.py flow/pdn.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl,$(FLOW_LOGS)/2_1_floorplan.log)
	grep -E '^Outline|^Scan flops' $(FLOW_LOGS)/2_1_floorplan.log
	$(call flow_run,$(FLOW_ENV) $(OPENROAD_PY) flow/macro_place.py,$(FLOW_LOGS)/2_2_macro_place.log)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD_PY) flow/pin_place.py,$(FLOW_LOGS)/2_3_pin_place.log)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl,$(FLOW_LOGS)/2_4_pdn.log)

# PLACE_REGION_GUIDES=1 starts the lanes and the tracker from the regions of
# flow/unit_regions.tcl, a trial that the flow does not use: give it a FLOW_BUILD of its own,
# since the switch is no stamped input.
PLACE_REGION_GUIDES ?= 0
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(call stamp,flow/place.tcl flow/report_timing.tcl \
		$(if $(filter 1,$(PLACE_REGION_GUIDES)),flow/unit_members.py flow/unit_regions.tcl))
	$(if $(filter 1,$(PLACE_REGION_GUIDES)),$(call flow_run,$(OPENROAD_PY) flow/unit_members.py \
		$(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/unit_members.txt,$(FLOW_LOGS)/3_0_unit_members.log))
	$(call flow_run,$(FLOW_ENV) PLACE_REGION_GUIDES=$(PLACE_REGION_GUIDES) FLOW_STAGE=3_place $(OPENROAD) flow/place.tcl,$(FLOW_LOGS)/3_place.log)
	grep -A1 -E '^(worst slack|tns)' $(FLOW_LOGS)/3_place.log || true

# The floorplan and scan targets on the placed design, and once on a broken copy that must fail
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb \
		--break $(FLOW_BUILD)/broken_floorplan.odb
	if $(FLOW_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $(FLOW_BUILD)/broken_floorplan.odb; then \
		echo "check_floorplan.py passed a broken floorplan"; exit 1; fi

ci-flow: place check-floorplan
