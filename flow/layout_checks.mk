# Own layout checks on the final database and GDS; included after flow/flow.mk

LAYOUT_DB ?= $(FLOW_BUILD)/$(FINAL).odb
LAYOUT_GDS ?= $(FLOW_BUILD)/$(FINAL).gds
LAYOUT_SPEF ?= $(FLOW_BUILD)/$(FINAL).spef
# With spef the clock runs read the final stage's extraction, $(LAYOUT_SPEF) at the typical
# corner and its copies scaled for the slow and fast corners, and with placement they estimate
# the parasitics of a database that is not routed yet
LAYOUT_PARASITICS ?= spef
LAYOUT_CORNERS ?= slow fast typ
LAYOUT_MODES ?= func shift capture mbist tap
LAYOUT_LOGS := $(FLOW_LOGS)/layout_checks
LAYOUT_SUMMARY := $(FLOW_BUILD)/layout_checks.txt
PYTHON_EXE ?= python3

corner_spef = $(if $(filter typ,$(1)),$(LAYOUT_SPEF),$(basename $(LAYOUT_SPEF))_$(1).spef)
layout_spef = $(if $(filter placement,$(LAYOUT_PARASITICS)),,$(call corner_spef,$(1)))
layout_parasitics = $(if $(filter placement,$(LAYOUT_PARASITICS)),placement,$(call corner_spef,$(1)))
layout_clock = FLOW_BUILD=$(FLOW_BUILD) LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CORNER=$(1) LAYOUT_MODE=$(2) \
	LAYOUT_PARASITICS=$(call layout_parasitics,$(1))

# A run records its output and exit code, which the summary judges, so that a failing run stops
# none of the others
layout_record = $(1) > $(2).run 2>&1; echo "exit $$?" >> $(2).run; mv $(2).run $(2)

.PHONY: layout-checks

# Clock tree: one session for each corner and mode

LAYOUT_CLOCK_RUNS := $(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),$(LAYOUT_LOGS)/clock_$(corner)_$(mode).log))

define layout_clock_run
$(LAYOUT_LOGS)/clock_$(1)_$(2).log: $(LAYOUT_DB) $(call layout_spef,$(1)) scripts/clock_tree_check.tcl flow/settings.tcl \
		constraints/$(2).sdc $(wildcard constraints/*.tcl)
	@mkdir -p $(LAYOUT_LOGS)
	$$(call layout_record,$(call layout_clock,$(1),$(2)) $(OPENROAD) scripts/clock_tree_check.tcl,$$@)
endef
$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),$(eval $(call layout_clock_run,$(corner),$(mode)))))

# Fabric reset against the copy acknowledge: one session for each corner

LAYOUT_FABRIC_RESET_RUNS := $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_LOGS)/fabric_reset_$(corner).log)
layout_fabric_reset = FLOW_BUILD=$(FLOW_BUILD) LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CORNER=$(1) \
	LAYOUT_PARASITICS=$(call layout_parasitics,$(1))

define layout_fabric_reset_run
$(LAYOUT_LOGS)/fabric_reset_$(1).log: $(LAYOUT_DB) $(call layout_spef,$(1)) scripts/fabric_reset_check.tcl flow/settings.tcl \
		constraints/func.sdc $(wildcard constraints/*.tcl)
	@mkdir -p $(LAYOUT_LOGS)
	$$(call layout_record,$(call layout_fabric_reset,$(1)) $(OPENROAD) scripts/fabric_reset_check.tcl,$$@)
endef
$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call layout_fabric_reset_run,$(corner))))

$(LAYOUT_LOGS)/hold.log: $(LAYOUT_DB) scripts/hold_buffer_check.py
	@mkdir -p $(LAYOUT_LOGS)
	$(call layout_record,$(OPENROAD_PY) scripts/hold_buffer_check.py $(LAYOUT_DB),$@)

$(LAYOUT_LOGS)/utilization.log: $(LAYOUT_DB) scripts/utilization_check.py
	@mkdir -p $(LAYOUT_LOGS)
	$(call layout_record,$(OPENROAD_PY) scripts/utilization_check.py $(LAYOUT_DB),$@)

$(LAYOUT_LOGS)/tm2.log: $(LAYOUT_GDS) scripts/tm2_spacing_check.py
	@mkdir -p $(LAYOUT_LOGS)
	$(call layout_record,$(PYTHON_EXE) scripts/tm2_spacing_check.py $(LAYOUT_GDS),$@)

# Antenna rule on the GDS with the kit's deck made strict, which reads the SRAMs' own metal and
# gates. The deck takes over half an hour on the whole layout.
ANTENNA_THREADS ?= 6
$(LAYOUT_LOGS)/antenna_strict.log: $(LAYOUT_GDS) scripts/antenna_strict_check.py
	@mkdir -p $(LAYOUT_LOGS)
	$(call layout_record,$(PYTHON_EXE) scripts/antenna_strict_check.py $(LAYOUT_GDS) \
		--report $(LAYOUT_LOGS)/antenna_strict.lyrdb --threads $(ANTENNA_THREADS),$@)

# Each check once more on a bad input or under a tightened limit, where it must fail. The clock
# limits of 1.0 ns insertion, 0.1 ns skew and 50 ps slew are far below any built tree, a 1.0 ns
# SRAM clock lead is far from the level taps, and no
# layout reaches the 53% starting utilization with 50%. A fabric reset that leads the acknowledge
# by at most -5 ns would have to be 5 ns behind it.
# $(1) the command, $(2) its log, $(3) what is wrong with the input
layout_verdict = grep -hE '^(clock_tree_check|fabric_reset_check|hold_buffer_check|utilization_check|tm2_spacing_check|antenna_strict_check)\b.*: (PASS|FAIL)$$' $(1) | tail -n 1
layout_must_fail = if $(1) > $(2) 2>&1; then echo "passed $(3)"; exit 1; fi; \
	echo "$(3): $$($(call layout_verdict,$(2)))" >> $@.run

$(LAYOUT_LOGS)/bad_inputs.log: $(LAYOUT_DB) $(LAYOUT_GDS) $(call layout_spef,slow) scripts/clock_tree_check.tcl \
		scripts/fabric_reset_check.tcl scripts/hold_buffer_check.py scripts/utilization_check.py scripts/tm2_spacing_check.py \
		scripts/antenna_strict_check.py
	@mkdir -p $(LAYOUT_LOGS)
	rm -f $@.run
	$(call layout_must_fail,$(call layout_clock,slow,func) CLOCK_INSERTION_LIMIT=1.0 CLOCK_SKEW_LIMIT=0.1 \
		CLOCK_SLEW_LIMIT=0.05 CLOCK_SRAM_LEAD='1.0 1.01' $(OPENROAD) scripts/clock_tree_check.tcl,$(LAYOUT_LOGS)/bad_clock_limits.log,clock limits tightened)
	test $$(grep -cE '^(Insertion delay|Skew|Clock slew)\b.*: FAIL$$' $(LAYOUT_LOGS)/bad_clock_limits.log) -eq 3
	test $$(grep -cE '^SRAM clock .*: FAIL$$' $(LAYOUT_LOGS)/bad_clock_limits.log) -eq 14
	$(call layout_must_fail,$(call layout_clock,slow,func) LAYOUT_PARASITICS=$(LAYOUT_LOGS)/missing.spef \
		$(OPENROAD) scripts/clock_tree_check.tcl,$(LAYOUT_LOGS)/bad_clock_spef.log,no SPEF)
	$(call layout_must_fail,$(call layout_fabric_reset,slow) FABRIC_RESET_LEAD=-5.0 $(OPENROAD) scripts/fabric_reset_check.tcl,$(LAYOUT_LOGS)/bad_fabric_reset_lead.log,fabric reset lead limit -5 ns)
	$(call layout_must_fail,$(call layout_fabric_reset,slow) LAYOUT_PARASITICS=$(LAYOUT_LOGS)/missing.spef \
		$(OPENROAD) scripts/fabric_reset_check.tcl,$(LAYOUT_LOGS)/bad_fabric_reset_spef.log,fabric reset check without SPEF)
	$(call layout_must_fail,$(OPENROAD_PY) scripts/hold_buffer_check.py $(LAYOUT_DB) --limit 0,$(LAYOUT_LOGS)/bad_hold.log,hold limit 0%)
	$(call layout_must_fail,$(OPENROAD_PY) scripts/utilization_check.py $(LAYOUT_DB) --limit 0.50,$(LAYOUT_LOGS)/bad_utilization.log,utilization limit 0.50)
	$(PYTHON_EXE) scripts/tm2_spacing_check.py $(LAYOUT_GDS) --break $(LAYOUT_LOGS)/broken_tm2.gds
	$(call layout_must_fail,$(PYTHON_EXE) scripts/tm2_spacing_check.py $(LAYOUT_LOGS)/broken_tm2.gds,$(LAYOUT_LOGS)/bad_tm2.log,TopMetal2 line 4 um beside a wide one)
	$(PYTHON_EXE) scripts/antenna_strict_check.py --break $(LAYOUT_LOGS)/broken_antenna.gds
	$(call layout_must_fail,$(PYTHON_EXE) scripts/antenna_strict_check.py $(LAYOUT_LOGS)/broken_antenna.gds --top antenna_broken \
		--report $(LAYOUT_LOGS)/broken_antenna.lyrdb --threads 1,$(LAYOUT_LOGS)/bad_antenna.log,inverter with 100 um of Metal1 on its input)
	mv $@.run $@

# Summary: a run passes with its PASS line, exit code 0 and no tool error
LAYOUT_RUNS := $(LAYOUT_CLOCK_RUNS) $(LAYOUT_FABRIC_RESET_RUNS) $(LAYOUT_LOGS)/hold.log $(LAYOUT_LOGS)/utilization.log $(LAYOUT_LOGS)/tm2.log \
	$(LAYOUT_LOGS)/antenna_strict.log

layout-checks: $(LAYOUT_RUNS) $(LAYOUT_LOGS)/bad_inputs.log
	@{ echo "Layout checks on $(LAYOUT_DB) (parasitics: $(LAYOUT_PARASITICS)) and $(LAYOUT_GDS)"; \
	failed=0; \
	for run in $(LAYOUT_RUNS); do \
		result=$$($(call layout_verdict,$$run)); \
		case $$run in \
			*/hold.log) grep -E '^Hold-repair area' $$run;; \
			*/utilization.log) grep -E '^(Die|Standard cells)' $$run;; \
			*/tm2.log) grep -E '^TM2' $$run;; \
			*/antenna_strict.log) grep -E '^(Gates|Worst strict)' $$run;; \
			*/fabric_reset_*.log) grep -E '^(Fabric reset|Acknowledge)' $$run;; \
		esac; \
		if [ -z "$$result" ]; then result="$$(basename $$run .log): no result: FAIL"; fi; \
		if ! grep -qx 'exit 0' $$run || grep -qE '^\[ERROR|^Error' $$run; then \
			case "$$result" in *PASS) result="$${result%PASS}FAIL (exit code or tool error)";; esac; fi; \
		echo "$$result"; \
		case "$$result" in *PASS) ;; *) failed=1;; esac; \
	done; \
	echo "Failed as they must on bad inputs:"; sed 's/^/  /' $(LAYOUT_LOGS)/bad_inputs.log; \
	if [ $$failed -eq 0 ]; then echo "layout-checks: PASS"; else echo "layout-checks: FAIL"; fi; \
	} > $(LAYOUT_SUMMARY)
	cat $(LAYOUT_SUMMARY)
	grep -qx 'layout-checks: PASS' $(LAYOUT_SUMMARY)
