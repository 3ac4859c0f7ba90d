# Own checks beyond sign-off

CHECKS := $(OUT)/checks
SIGNOFF_DIR := build/signoff
PYTHON_EXE ?= python3
STA := sta -no_init -no_splash -threads $(THREADS) -exit

# Inputs, by default the latest that the flow has
SCAN_DB ?= $(OUT)/6_global.odb
RESET_NETLIST ?= $(OUT)/1_synth.v
RESET_CONTROL ?=
RESET_PARTITION ?= $(MEMBER_OUT)/1_synth.v
SLVT_INPUT ?= $(OUT)/1_synth.v
M7_GDS ?= $(BUILD)/llr_port/final.gds

.PHONY: checks checks-refuse check-scan check-scan-refuse check-reset check-reset-refuse check-slvt check-slvt-refuse
.PHONY: check-m7 check-m7-refuse flat-timing flat-timing-synth
.PHONY: check-ir check-ir-refuse

# Expect a check to fail on a bad input
refuse = if $(1); then echo "FAIL: $(2) accepted a bad input"; exit 1; else echo "pass: $(2) refused a bad input"; fi

checks: check-scan check-scan-refuse check-reset check-reset-refuse check-slvt check-slvt-refuse check-m7-refuse check-ir-refuse
checks-refuse: check-scan-refuse check-reset-refuse check-slvt-refuse check-m7-refuse check-ir-refuse

# Scan shift through every chain, the top's chains through the partition's own run
SCAN_ENV = LEVEL=$(LEVEL) DB=$(SCAN_DB) $(if $(BLACK_BOXES),PARTITION_SCAN=$(MEMBER_OUT)/checks/scan)
check-scan:
	@mkdir -p $(CHECKS)
	$(SCAN_ENV) WORK=$(CHECKS)/scan $(OPENROAD_PYTHON) tests/check_scan_shift.py 2>&1 | tee $(CHECKS)/scan.log
check-scan-refuse:
	@mkdir -p $(CHECKS)
	$(call refuse,$(SCAN_ENV) BREAK=swap WORK=$(CHECKS)/scan_swap $(OPENROAD_PYTHON) tests/check_scan_shift.py 2>&1 | tee $(CHECKS)/scan_swap.log,scan shift)

# Reset from unknown flip-flops, with the partition's netlist inside the top
# Icarus cannot read the partition's RTL. Eight copies of its netlist take about 26 minutes to compile.
RESET_ENV = LEVEL=$(LEVEL) NETLIST=$(RESET_NETLIST) CONTROL='$(RESET_CONTROL)' $(if $(BLACK_BOXES),PARTITION_SOURCES='$(RESET_PARTITION)')
check-reset:
	@mkdir -p $(CHECKS)
	$(RESET_ENV) WORK=$(CHECKS)/reset python3 tests/check_reset_x.py 2>&1 | tee $(CHECKS)/reset.log
check-reset-refuse:
	@mkdir -p $(CHECKS)
	$(call refuse,$(RESET_ENV) BREAK=cut WORK=$(CHECKS)/reset_cut python3 tests/check_reset_x.py 2>&1 | tee $(CHECKS)/reset_cut.log,reset check)

# SLVT share, from a netlist or a database
check-slvt:
	$(if $(filter %.odb,$(SLVT_INPUT)),$(OPENROAD_PYTHON),python3) tests/check_slvt.py $(SLVT_INPUT)
check-slvt-refuse:
	$(call refuse,python3 tests/check_slvt.py tests/cases/slvt_heavy.v,SLVT check)

# Reserved M7 tracks in the top's GDS
check-m7:
	$(PYTHON_EXE) tests/check_m7_gds.py $(M7_GDS)
check-m7-refuse:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) tests/check_m7_gds.py --write-case bad $(CHECKS)/m7_bad.gds
	$(call refuse,$(PYTHON_EXE) tests/check_m7_gds.py $(CHECKS)/m7_bad.gds,M7 track check)

# Flat timing of the signed-off levels, setup at slow and hold at fast, one corner a session
flat-timing: flat-timing-slow flat-timing-fast
flat-timing-%:
	@mkdir -p $(CHECKS)
	CORNER=$* SIGNOFF_DIR=$(SIGNOFF_DIR) $(STA) tests/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat_$*.log

# The same on the synthesized netlists, without parasitics
flat-timing-synth: flat-synth-slow flat-synth-fast
flat-synth-%:
	@mkdir -p $(CHECKS)
	CORNER=$* TOP_NETLIST=$(BUILD)/llr_port/1_synth.v PARTITION_NETLIST=$(MEMBER_OUT)/1_synth.v TOP_SPEF=none PARTITION_SPEF=none \
	  $(STA) tests/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat_synth_$*.log

# IR drop over both levels
check-ir:
	TOP_REPORT=$(SIGNOFF_DIR)/llr_port/report.json PARTITION_REPORT=$(SIGNOFF_DIR)/llr_member/report.json python3 tests/check_ir_total.py
check-ir-refuse:
	$(call refuse,TOP_REPORT=tests/cases/ir_port.json PARTITION_REPORT=tests/cases/ir_member_no_vss.json python3 tests/check_ir_total.py,IR total)
