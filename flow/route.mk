# Clock tree and global route for notchback_ddt; included after flow/flow.mk

CTS_PLACE ?= $(FLOW_BUILD)/3_scan.odb

.PHONY: cts groute droute final gds eco

cts: $(FLOW_BUILD)/4_cts.odb
groute: $(FLOW_BUILD)/5_groute.odb
droute: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/4_cts.odb: $(CTS_PLACE) $(call stamp,flow/clock_trunk.py flow/cts.tcl flow/settings.tcl $(FLOW_SDC_FILES))
	@mkdir -p $(FLOW_LOGS)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD_PY) flow/clock_trunk.py $(CTS_PLACE) $(FLOW_BUILD)/4_1_trunk.odb,$(FLOW_LOGS)/4_1_trunk.log)
	grep -E '^(segment|tap|gate)' $(FLOW_LOGS)/4_1_trunk.log
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/cts.tcl,$(FLOW_LOGS)/4_2_cts.log)
	grep -E '^(Clock |SRAM clock|Hold|Setup)' $(FLOW_LOGS)/4_2_cts.log

$(FLOW_BUILD)/5_groute.odb: $(FLOW_BUILD)/4_cts.odb $(call stamp,flow/global_route.tcl flow/macro_diodes.tcl flow/clock_rebalance.tcl flow/cts.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/global_route.tcl,$(FLOW_LOGS)/5_groute.log)
	sed -n '/Final congestion report/,/^Total /p; /^\(Setup\|Hold\|Clock \)/p' $(FLOW_LOGS)/5_groute.log

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_groute.odb $(call stamp,flow/detail_route.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/detail_route.tcl,$(FLOW_LOGS)/5_route.log)
	grep -E 'Number of violations|Total wire length|antenna|ANT-' $(FLOW_LOGS)/5_route.log | tail -n 8

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_route.odb $(call stamp,flow/finish.tcl flow/cts.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/finish.tcl,$(FLOW_LOGS)/6_final.log)
	grep -E '^(Setup|Hold)' $(FLOW_LOGS)/6_final.log

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(call stamp,flow/gds.sh)
	$(call flow_run,FLOW_BUILD=$(FLOW_BUILD) flow/gds.sh,$(FLOW_LOGS)/6_gds.log)
	! grep -E '^\[ERROR' $(FLOW_LOGS)/6_gds.log

# Timing ECO on the routed database, finished and streamed as 7_final
eco: $(FLOW_BUILD)/7_final.gds

$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/6_final.odb $(call stamp,flow/eco.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/clock_rebalance.tcl flow/cts.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) $(OPENROAD) flow/eco.tcl,$(FLOW_LOGS)/7_eco.log)
	grep -E '^(Setup|Hold|ECO)' $(FLOW_LOGS)/7_eco.log

# The first round's result is extracted, and a second round resizes cells on the paths that
# that extraction shows within 0.1 ns of missing setup (flow/eco_sizing.tcl); with setup and hold
# met by that margin it changes nothing
$(FLOW_BUILD)/7_eco_final.odb: $(FLOW_BUILD)/7_eco.odb $(call stamp,flow/finish.tcl flow/cts.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) FINISH_INPUT=7_eco FINISH_OUTPUT=7_eco_final $(OPENROAD) flow/finish.tcl,$(FLOW_LOGS)/7_eco_final.log)
	grep -E '^(Setup|Hold)' $(FLOW_LOGS)/7_eco_final.log

$(FLOW_BUILD)/7_eco2.odb: $(FLOW_BUILD)/7_eco_final.odb $(call stamp,flow/eco_sizing.tcl flow/eco_procs.tcl flow/cts.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) ECO_INPUT=7_eco_final ECO_OUTPUT=7_eco2 ECO_SETUP_MARGIN=0.1 \
		$(OPENROAD) flow/eco_sizing.tcl,$(FLOW_LOGS)/7_eco2.log)
	grep -E '^(Setup|Hold|ECO|Resized)' $(FLOW_LOGS)/7_eco2.log

$(FLOW_BUILD)/7_final.odb: $(FLOW_BUILD)/7_eco2.odb $(call stamp,flow/finish.tcl flow/cts.tcl flow/settings.tcl)
	$(call flow_run,$(FLOW_ENV) FINISH_INPUT=7_eco2 FINISH_OUTPUT=7_final $(OPENROAD) flow/finish.tcl,$(FLOW_LOGS)/7_final.log)
	grep -E '^(Setup|Hold)' $(FLOW_LOGS)/7_final.log

$(FLOW_BUILD)/7_final.gds: $(FLOW_BUILD)/7_final.odb $(call stamp,flow/gds.sh flow/fill.py)
	$(call flow_run,FLOW_BUILD=$(FLOW_BUILD) FINISH_OUTPUT=7_final FILL=1 flow/gds.sh,$(FLOW_LOGS)/7_gds.log)
	! grep -E '^\[ERROR' $(FLOW_LOGS)/7_gds.log
