# Own gate-level simulations of the final layout and the power of each mode; included after flow/flow.mk

SIM_DB ?= $(FLOW_BUILD)/$(FINAL).odb
SIM_SPEF ?= $(FLOW_BUILD)/$(FINAL).spef
SIM_BUILD ?= $(FLOW_BUILD)/sim_checks
SIM_SUMMARY ?= $(FLOW_BUILD)/sim_checks.txt
SIM_FAULT ?= 9:301:17:1
SIM_SOURCES := scripts/gate_netlist.sh tb/gate_cells.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv \
	tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/svf_player.sv scripts/svf_vectors.py

# The chains as traced in the final database, compared with the stitch stage's definition
SIM_TRACED := $(SIM_BUILD)/scan_chains.txt
SIM_CHAINS ?= $(SIM_TRACED)
SIM_STITCHED ?= $(FLOW_BUILD)/scan_chains.txt
SIM_ARGS = --db $(SIM_DB) --chains $(SIM_CHAINS)

# TAP sequences for the tester, generated from the register map and played by the benches
TAP_SVF_DIR := handoff/tap
TAP_SVF := $(TAP_SVF_DIR)/scan_setup.svf $(TAP_SVF_DIR)/scan_exit.svf $(TAP_SVF_DIR)/mbist.svf

fault_macro = $(firstword $(subst :, ,$(SIM_FAULT)))
fault_name = $(if $(filter 13,$(fault_macro)),state RAM,bank $(fault_macro))

# Section $(1) of the summary from the lines of log $(2) that match $(3)
sim_summary = { echo "$(1) on $(SIM_DB)"; grep -E '$(3)' $(2) | sed 's/^/  /'; echo "  $(4)"; } \
	> $(SIM_BUILD)/$(1).summary; \
	for section in scan-chains-final scan-shift-final scan-shift-sdf mbist-final mbist-sdf mode-power; do \
		if [[ -f $(SIM_BUILD)/$$section.summary ]]; then cat $(SIM_BUILD)/$$section.summary; fi; \
	done > $(SIM_SUMMARY)

.PHONY: tap-svf tap-svf-check scan-chains-final scan-shift-final scan-shift-sdf mbist-final mbist-sdf mode-power sim-checks

tap-svf:
	python3 scripts/gen_tap_svf.py --output $(TAP_SVF_DIR)

# The committed files must equal a fresh generation, and an edited copy must be seen to differ.
# The player must read every file and refuse a statement it does not know.
tap-svf-check: scripts/gen_tap_svf.py scripts/svf_vectors.py $(TAP_SVF)
	@rm -rf $(SIM_BUILD)/tap_svf
	@mkdir -p $(SIM_BUILD)/tap_svf
	python3 scripts/gen_tap_svf.py --output $(SIM_BUILD)/tap_svf/fresh > /dev/null
	diff -r $(TAP_SVF_DIR) $(SIM_BUILD)/tap_svf/fresh || \
		{ echo "$(TAP_SVF_DIR) differs from scripts/gen_tap_svf.py: run make tap-svf"; exit 1; }
	cp -r $(TAP_SVF_DIR) $(SIM_BUILD)/tap_svf/edited
	sed -i 's/TDO (1DD7A0C3)/TDO (1DD7A0C2)/' $(SIM_BUILD)/tap_svf/edited/mbist.svf
	if diff -r -q $(SIM_BUILD)/tap_svf/edited $(SIM_BUILD)/tap_svf/fresh > /dev/null; then \
		echo "the SVF comparison passed an edited file"; exit 1; fi
	python3 scripts/svf_vectors.py $(TAP_SVF) --output $(SIM_BUILD)/tap_svf/all.vectors
	printf 'TRST ON;\nSTATE RESET;\nPIO (HLX);\n' > $(SIM_BUILD)/tap_svf/unknown.svf
	if python3 scripts/svf_vectors.py $(SIM_BUILD)/tap_svf/unknown.svf --output $(SIM_BUILD)/tap_svf/unknown.vectors \
			> $(SIM_BUILD)/tap_svf/unknown.log 2>&1; then \
		echo "svf_vectors.py played a statement it does not know"; exit 1; fi
	grep -q "PIO is not supported" $(SIM_BUILD)/tap_svf/unknown.log

# The tracer must pass on the final database, and fail on a copy with one scan input disconnected
scan-chains-final: $(SIM_TRACED)

$(SIM_TRACED): $(SIM_DB) scripts/write_scan_chains.py
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; $(OPENROAD_PY) scripts/write_scan_chains.py $(SIM_DB) --output $@.new \
		$(if $(wildcard $(SIM_STITCHED)),--compare $(SIM_STITCHED)) 2>&1 | tee $(SIM_BUILD)/scan_chains.log
	$(OPENROAD_PY) scripts/write_scan_chains.py $(SIM_DB) --break $(SIM_BUILD)/broken_scan.odb \
		> $(SIM_BUILD)/scan_chains_broken.log 2>&1
	if $(OPENROAD_PY) scripts/write_scan_chains.py $(SIM_BUILD)/broken_scan.odb >> $(SIM_BUILD)/scan_chains_broken.log 2>&1; then \
		echo "write_scan_chains.py traced a chain with a scan input disconnected"; exit 1; fi
	grep -q "no scan input, lockup latch or scan output follows" $(SIM_BUILD)/scan_chains_broken.log || \
		{ echo "write_scan_chains.py failed on the broken copy for another reason"; tail $(SIM_BUILD)/scan_chains_broken.log; exit 1; }
	rm -f $(SIM_BUILD)/broken_scan.odb
	mv $@.new $@
	@$(call sim_summary,scan-chains-final,$(SIM_BUILD)/scan_chains.log,^ *[0-9]+  scan_in|^Scan flops|^Buffers|^COMPARE|^SCAN_CHAINS,one scan input disconnected: FAIL as required)

# The flush must pass on the final layout, and must fail when it expects every chain one flop longer
scan-shift-final: $(SIM_DB) $(SIM_CHAINS) scripts/scan_shift_check.sh tb/scan_shift_tb.sv $(SIM_SOURCES) tap-svf-check
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; scripts/scan_shift_check.sh $(SIM_ARGS) --build $(SIM_BUILD)/scan_shift 2>&1 \
		| tee $(SIM_BUILD)/scan_shift.log
	if scripts/scan_shift_check.sh $(SIM_ARGS) --build $(SIM_BUILD)/scan_shift --length-offset 1 \
			> $(SIM_BUILD)/scan_shift_wrong_length.log 2>&1; then \
		echo "scan_shift_check.sh passed a wrong chain length"; exit 1; fi
	@$(call sim_summary,scan-shift-final,$(SIM_BUILD)/scan_shift.log,^chain [0-9]|^SCAN_CFG|^SCAN_SHIFT,one flop too long: FAIL as required)

# The flush with the SDF of the slow and the fast corner in Icarus, side by side with the slow
# corner one flop too long, which must fail. It takes about half an hour and is not part of
# sim-checks.
scan-shift-sdf: $(SIM_DB) $(SIM_CHAINS) scripts/scan_shift_check.sh scripts/corner_sdf.sh tb/scan_shift_tb.sv $(SIM_SOURCES) tap-svf-check
	@mkdir -p $(SIM_BUILD)
	pids=(); for run in slow:0 fast:0 slow:1; do \
		corner=$${run%:*}; offset=$${run#*:}; \
		scripts/scan_shift_check.sh $(SIM_ARGS) --build $(SIM_BUILD)/scan_shift_sdf_$$corner$$offset --sdf $$corner \
			--spef $(basename $(SIM_SPEF))_$$corner.spef --length-offset $$offset \
			> $(SIM_BUILD)/scan_shift_sdf_$$corner$$offset.log 2>&1 & pids+=($$!); \
	done; \
	status=(); for pid in $${pids[@]}; do wait $$pid; status+=($$?); done; \
	cat $(SIM_BUILD)/scan_shift_sdf_slow0.log $(SIM_BUILD)/scan_shift_sdf_fast0.log; \
	if [[ $${status[0]} != 0 || $${status[1]} != 0 ]]; then echo "scan flush with SDF failed"; exit 1; fi; \
	if [[ $${status[2]} == 0 ]]; then echo "scan_shift_check.sh passed a wrong chain length with SDF"; exit 1; fi
	grep -qE "^chain [0-9]: .*, [1-9][0-9]* mismatches" $(SIM_BUILD)/scan_shift_sdf_slow1.log || \
		{ echo "the wrong-length run with SDF failed for another reason"; tail $(SIM_BUILD)/scan_shift_sdf_slow1.log; exit 1; }
	@$(call sim_summary,scan-shift-sdf,$(SIM_BUILD)/scan_shift_sdf_slow0.log $(SIM_BUILD)/scan_shift_sdf_fast0.log,^(chain [0-9]:|SCAN_SHIFT|SDF warnings|shift with SDF),slow corner one flop too long: FAIL as required)

# The full run must pass through the TAP, and with a stuck bit planted in one macro the SVF compare
# must fail and the status read back must name that macro alone
mbist-final: $(SIM_DB) scripts/gate_mbist_check.sh tb/gate_mbist_tb.sv $(SIM_SOURCES) tap-svf-check
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; scripts/gate_mbist_check.sh --db $(SIM_DB) --build $(SIM_BUILD)/gate_mbist 2>&1 \
		| tee $(SIM_BUILD)/gate_mbist.log
	if scripts/gate_mbist_check.sh --db $(SIM_DB) --build $(SIM_BUILD)/gate_mbist --fault $(SIM_FAULT) \
			> $(SIM_BUILD)/gate_mbist_fault.log 2>&1; then \
		echo "gate_mbist_check.sh passed with $(fault_name) faulty"; exit 1; fi
	grep -q "^SVF MISMATCH" $(SIM_BUILD)/gate_mbist_fault.log || \
		{ echo "gate_mbist_check.sh failed without an SVF mismatch"; tail $(SIM_BUILD)/gate_mbist_fault.log; exit 1; }
	grep -q "fail bits [0-9a-f]*: $(fault_name)$$" $(SIM_BUILD)/gate_mbist_fault.log || \
		{ echo "gate_mbist_check.sh failed, but not on $(fault_name) alone"; tail $(SIM_BUILD)/gate_mbist_fault.log; exit 1; }
	@$(call sim_summary,mbist-final,$(SIM_BUILD)/gate_mbist.log,^MBIST_STATUS|^SVF played|^GATE_MBIST,fault $(SIM_FAULT): SVF mismatch and FAIL on $(fault_name) as required)

# The full run with the SDF of the slow and the fast corner in Icarus, side by side with the
# slow corner's fault run, which must fail on the faulty macro alone. It takes about half an
# hour and is not part of sim-checks.
mbist-sdf: $(SIM_DB) scripts/gate_mbist_check.sh scripts/corner_sdf.sh tb/gate_mbist_tb.sv $(SIM_SOURCES) tap-svf-check
	@mkdir -p $(SIM_BUILD)
	pids=(); for run in slow:pass fast:pass slow:fault; do \
		corner=$${run%:*}; kind=$${run#*:}; \
		scripts/gate_mbist_check.sh --db $(SIM_DB) --build $(SIM_BUILD)/gate_mbist_sdf_$$corner$$kind --sdf $$corner \
			--spef $(basename $(SIM_SPEF))_$$corner.spef $$([[ $$kind == fault ]] && echo --fault $(SIM_FAULT)) \
			> $(SIM_BUILD)/gate_mbist_sdf_$$corner$$kind.log 2>&1 & pids+=($$!); \
	done; \
	status=(); for pid in $${pids[@]}; do wait $$pid; status+=($$?); done; \
	cat $(SIM_BUILD)/gate_mbist_sdf_slowpass.log $(SIM_BUILD)/gate_mbist_sdf_fastpass.log; \
	if [[ $${status[0]} != 0 || $${status[1]} != 0 ]]; then echo "MBIST with SDF failed"; exit 1; fi; \
	if [[ $${status[2]} == 0 ]]; then echo "gate_mbist_check.sh passed with $(fault_name) faulty with SDF"; exit 1; fi
	grep -q "^SVF MISMATCH" $(SIM_BUILD)/gate_mbist_sdf_slowfault.log || \
		{ echo "the fault run with SDF failed without an SVF mismatch"; tail $(SIM_BUILD)/gate_mbist_sdf_slowfault.log; exit 1; }
	grep -q "fail bits [0-9a-f]*: $(fault_name)$$" $(SIM_BUILD)/gate_mbist_sdf_slowfault.log || \
		{ echo "the fault run with SDF failed, but not on $(fault_name) alone"; tail $(SIM_BUILD)/gate_mbist_sdf_slowfault.log; exit 1; }
	@$(call sim_summary,mbist-sdf,$(SIM_BUILD)/gate_mbist_sdf_slowpass.log $(SIM_BUILD)/gate_mbist_sdf_fastpass.log,^(MBIST_STATUS|SVF played|GATE_MBIST|SDF warnings),slow corner with fault $(SIM_FAULT): SVF mismatch and FAIL on $(fault_name) as required)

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
sim-checks: scan-chains-final scan-shift-final mbist-final mode-power
	cat $(SIM_SUMMARY)
