# Clock tree and global route for notchback_ddt; included after flow/flow.mk

CTS_PLACE ?= $(FLOW_BUILD)/3_place.odb

.PHONY: cts groute

cts: $(FLOW_BUILD)/4_cts.odb
groute: $(FLOW_BUILD)/5_groute.odb

$(FLOW_BUILD)/4_cts.odb: $(CTS_PLACE) flow/clock_trunk.py flow/cts.tcl flow/settings.tcl $(FLOW_SDC_FILES)
	@mkdir -p $(FLOW_LOGS)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD_PY) flow/clock_trunk.py $(CTS_PLACE) $(FLOW_BUILD)/4_1_trunk.odb,$(FLOW_LOGS)/4_1_trunk.log)
	grep -E '^(segment|tap|gate)' $(FLOW_LOGS)/4_1_trunk.log
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/cts.tcl,$(FLOW_LOGS)/4_2_cts.log)
	grep -E '^(Clock |SRAM clock|Hold|Setup)' $(FLOW_LOGS)/4_2_cts.log

$(FLOW_BUILD)/5_groute.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/settings.tcl
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/global_route.tcl,$(FLOW_LOGS)/5_groute.log)
	sed -n '/Final congestion report/,/^Total /p; /^\(Setup\|Hold\|Clock \)/p' $(FLOW_LOGS)/5_groute.log
