# Equivalence of a netlist with the RTL; the checker refuses linked paths, so it runs in the real folder
comma := ,
empty :=
space := $(empty) $(empty)
EQ_NETLIST ?= build/synth/feg_chip.v
EQ_DIR = $(realpath build)/eq
# The reference's x comes only from reads past the end of the stepper's 11-entry lane FIFOs
# (findings.txt), which the pointers never reach, so an x of the RTL may take any value.
# The kit's pad views give p2c and pad no function, so a constant on test_mode or scan_en would
# stop at the pad; the check reads the signal pads as the wires they are instead.
EQ_PADS = $(EQ_DIR)/pads.lib
EQ_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	{ echo 'library (feg_pads) {'; \
	  echo '  cell (sg13g2_IOPadIn) { pin (pad) { direction : input; } pin (p2c) { direction : output; function : "pad"; } }'; \
	  for cell in sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA; do \
	    echo "  cell ($$cell) { pin (c2p) { direction : input; } pin (pad) { direction : output; function : \"c2p\"; } }"; \
	  done; \
	  for cell in sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss; do echo "  cell ($$cell) { }"; done; \
	  echo '  cell (bondpad_70x70) { pin (pad) { direction : input; } }'; \
	  echo '}'; } > $(EQ_PADS)
	gatesyn ref --top feg_chip $(addprefix --lib ,$(EQ_LIBS) $(EQ_PADS)) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES)
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(dir $(EQ_NETLIST))stages $(EQ_DIR)/in/stages 2>/dev/null || true
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'feg_chip'"; \
	  echo "verilog_design2_top: 'feg_chip'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS) $(EQ_PADS),'$(lib)')))]"; \
	  echo "mode: settled"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'in_clk', 'out_board_clk', 'spi_sclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "budget_wall_s: 3000"; \
	  echo "threads: 4"; \
	  if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
