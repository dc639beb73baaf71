# Own gate-level simulations of the final layout and the power of each mode; included after flow/flow.mk

SIM_DB ?= $(FLOW_BUILD)/$(FINAL).odb
SIM_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SIM_SPEF ?= $(FLOW_BUILD)/$(FINAL).spef
SIM_BUILD ?= $(FLOW_BUILD)/sim_checks
SIM_SUMMARY ?= $(FLOW_BUILD)/sim_checks.txt
SIM_FAULT ?= 9:301:17:1
SIM_SOURCES := scripts/gate_netlist.sh tb/gate_cells.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv \
	tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
SIM_ARGS = --db $(SIM_DB) --chains $(SIM_CHAINS)

fault_macro = $(firstword $(subst :, ,$(SIM_FAULT)))
fault_name = $(if $(filter 13,$(fault_macro)),state RAM,bank $(fault_macro))

# Section $(1) of the summary from the lines of log $(2) that match $(3)
sim_summary = { echo "$(1) on $(SIM_DB)"; grep -E '$(3)' $(2) | sed 's/^/  /'; echo "  $(4)"; } \
	> $(SIM_BUILD)/$(1).summary; \
	for section in scan-shift-final mbist-final mode-power; do \
		if [[ -f $(SIM_BUILD)/$$section.summary ]]; then cat $(SIM_BUILD)/$$section.summary; fi; \
	done > $(SIM_SUMMARY)

.PHONY: scan-shift-final mbist-final mode-power sim-checks

# The flush must pass on the final layout, and must fail when it expects every chain one flop longer
scan-shift-final: $(SIM_DB) $(SIM_CHAINS) scripts/scan_shift_check.sh tb/scan_shift_tb.sv $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; scripts/scan_shift_check.sh $(SIM_ARGS) --build $(SIM_BUILD)/scan_shift 2>&1 \
		| tee $(SIM_BUILD)/scan_shift.log
	if scripts/scan_shift_check.sh $(SIM_ARGS) --build $(SIM_BUILD)/scan_shift --length-offset 1 \
			> $(SIM_BUILD)/scan_shift_wrong_length.log 2>&1; then \
		echo "scan_shift_check.sh passed a wrong chain length"; exit 1; fi
	@$(call sim_summary,scan-shift-final,$(SIM_BUILD)/scan_shift.log,^chain [0-9]|^SCAN_SHIFT,one flop too long: FAIL as required)

# The full run must pass through the TAP, and must fail with a stuck bit planted in one macro
mbist-final: $(SIM_DB) scripts/gate_mbist_check.sh tb/gate_mbist_tb.sv $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; scripts/gate_mbist_check.sh --db $(SIM_DB) --build $(SIM_BUILD)/gate_mbist 2>&1 \
		| tee $(SIM_BUILD)/gate_mbist.log
	if scripts/gate_mbist_check.sh --db $(SIM_DB) --build $(SIM_BUILD)/gate_mbist --fault $(SIM_FAULT) \
			> $(SIM_BUILD)/gate_mbist_fault.log 2>&1; then \
		echo "gate_mbist_check.sh passed with $(fault_name) faulty"; exit 1; fi
	grep -q "fail bits [0-9a-f]*: $(fault_name)$$" $(SIM_BUILD)/gate_mbist_fault.log || \
		{ echo "gate_mbist_check.sh failed, but not on $(fault_name) alone"; tail $(SIM_BUILD)/gate_mbist_fault.log; exit 1; }
	@$(call sim_summary,mbist-final,$(SIM_BUILD)/gate_mbist.log,^MBIST_STATUS|^GATE_MBIST,fault $(SIM_FAULT): FAIL on $(fault_name) as required)

# Power of each mode, and a failure when the shift activity is read at the function period
mode-power: $(SIM_DB) $(SIM_CHAINS) scripts/mode_power.sh scripts/mode_power.tcl scripts/scan_shift_check.sh \
		scripts/gate_mbist_check.sh tb/scan_shift_tb.sv tb/gate_mbist_tb.sv tb/gate_workload_tb.sv \
		tb/notchback_ddt_tb.sv $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; scripts/mode_power.sh $(SIM_ARGS) --spef $(SIM_SPEF) --build $(SIM_BUILD) 2>&1 \
		| tee $(SIM_BUILD)/mode_power.log
	if scripts/mode_power.sh $(SIM_ARGS) --spef $(SIM_SPEF) --build $(SIM_BUILD) --power-only --modes shift \
			--sdc shift=constraints/func.sdc --reports $(SIM_BUILD)/power_wrong_period \
			> $(SIM_BUILD)/mode_power_wrong_period.log 2>&1; then \
		echo "mode_power.sh passed shift activity at the function period"; exit 1; fi
	grep -q "ACTIVITY_CHECK FAIL: simulated at 40.000 ns" $(SIM_BUILD)/mode_power_wrong_period.log || \
		{ echo "mode_power.sh failed for another reason"; tail $(SIM_BUILD)/mode_power_wrong_period.log; exit 1; }
	@$(call sim_summary,mode-power,$(SIM_BUILD)/mode_power.log,^mode |^(tracking|mbist|shift) |: (Clocks|Parasitics|ACTIVITY_COVERAGE)|^highest|^MODE_POWER,shift activity read at the func period: FAIL as required)

# One after the other, since the power runs reuse the checks' netlists and builds
.NOTPARALLEL: sim-checks
sim-checks: scan-shift-final mbist-final mode-power
	cat $(SIM_SUMMARY)
