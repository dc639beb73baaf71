# Scan chains on the placed design and their shift check; included after flow/flow.mk

SCAN_PLACE ?= $(FLOW_BUILD)/3_place.odb
SCAN_SDC ?= constraints/shift.sdc

.PHONY: scan scan-shift

scan: $(FLOW_BUILD)/3_scan.odb

$(FLOW_BUILD)/3_scan.odb: $(SCAN_PLACE) $(call stamp,flow/scan_stitch.py flow/settings.tcl $(SCAN_SDC) $(FLOW_SDC_FILES))
	@mkdir -p $(FLOW_LOGS)
	$(call flow_run,$(OPENROAD_PY) flow/scan_stitch.py --input $(SCAN_PLACE) --output $@ \
		--chains $(FLOW_BUILD)/scan_chains.txt --sdc $(SCAN_SDC),$(FLOW_LOGS)/3_scan.log)
	sed -n '/^Flops by clock tree/p; /^New cells/p; /^repair_design added/p; /^chain  length/,/^Longest hop/p' $(FLOW_LOGS)/3_scan.log

# The flush must pass, and must fail when it expects every chain one flop longer
scan-shift: $(FLOW_BUILD)/3_scan.odb scripts/scan_shift_check.sh tb/scan_shift_tb.sv
	FLOW_BUILD=$(FLOW_BUILD) scripts/scan_shift_check.sh
	if FLOW_BUILD=$(FLOW_BUILD) scripts/scan_shift_check.sh --length-offset 1 \
			> $(FLOW_LOGS)/scan_shift_wrong_length.log 2>&1; then \
		echo "scan_shift_check.sh passed a wrong chain length"; exit 1; fi
