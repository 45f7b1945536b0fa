# Project checks beyond sign-off: four-state reset check and scan shift

.PHONY: xcheck scan-shift

KIT_UDP := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECKS_DIR ?= $(OUTLINE_BUILD)/checks
CHECKS_PYTHON ?= python3
CHECKS_TIMEOUT ?= 30m

# The verdict is
# read from the whole log, because the simulator's summary of warnings can follow BENCH PASS.
# $(1) file list, $(2) top, $(3) options, $(4) log
define run_bench
	timeout $(CHECKS_TIMEOUT) poppy sim -f $(1) $(KIT_MODELS) --top $(2) --seed $(SIM_SEED) -DFUNCTIONAL $(3) \
	  > $(4) 2>&1; status=$$?; \
	  grep -E "ERROR|BENCH|chain|timed out" $(4) | tail -20; \
	  test $$status -eq 0 && grep -q "^BENCH PASS$$" $(4) && ! grep -q "BENCH FAIL" $(4)
endef

# four-state reset check
# Registers and SRAMs start at X, the simulator's default. XCHECK_RTL can name a changed copy of
# the RTL, which is how the check is shown to fail.
XCHECK_RTL ?= $(shell cat rtl/files.f)
XCHECK_DIR := $(CHECKS_DIR)/xcheck

xcheck: $(XCHECK_RTL) tb/feg_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) tb/feg_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call run_bench,$(XCHECK_DIR)/files.f,feg_xcheck_tb,,$(XCHECK_DIR)/xcheck.log)

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(OUTLINE_BUILD)/pnr/results/2_place.v
SCAN_CHAINS ?= $(OUTLINE_BUILD)/pnr/results/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift

scan-shift: scripts/scan_shift.py
	@mkdir -p $(SCAN_DIR)
	$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --bench $(SCAN_DIR)/feg_scan_tb.sv --stubs $(SCAN_DIR)/stubs.v
	@printf '%s\n' $(SCAN_NETLIST) $(SCAN_DIR)/stubs.v $(SCAN_DIR)/feg_scan_tb.sv > $(SCAN_DIR)/files.f
	$(call run_bench,$(SCAN_DIR)/files.f,feg_scan_tb,--threads 2,$(SCAN_DIR)/scan_shift.log)
