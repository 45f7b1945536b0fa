# Sign-off settings that both outlines share; each outline's configuration names its files
include = "signoff/feg_chip.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/feg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feg_shift.sdc"]

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The layout checks read macros' views only, and the kit's pad cells come with none there. The
# unused analog pad brings the kit's pad view, with every pad, corner and filler cell in it; the
# pads in the RTL stay kit cells for simulation.
[[macro]]
name = "sg13g2_IOPadAnalog"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_IOPadAnalog.v"]

# the platform's bond pad, metal only
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# The board's 8 pF lies above the output pads' Liberty load limit, though inside their delay tables.
[[timing.macro_pin]]
name = ["u_pad_out_data*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_in_ready/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "every output pad drives the board's 8 pF, which the pad's delay tables cover but its max_capacitance and max_transition do not"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["out_credit"]
reason = "the receiver's credit return, asynchronous to out_board_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pad, synchronized on receipt in every clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and their stitch are added after synthesis, and the chains end on the pad-side muxes that test mode selects"

# budgets of the other pads, which the specification leaves to the design
[[timing.port]]
name = ["in_ready", "spi_miso", "irq"]
load_ff = 8000

[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]

# scan shift, against the tester
[[timing.port]]
name = ["in_data*", "in_valid", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = ["out_data*", "out_valid", "in_ready", "irq", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# board drivers in every mode, clocks too
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# crossings inside the chip
[[crossing]]
scheme = "synchroniser"
from = ["u_core.in_reset_request", "u_core.out_reset_request", "u_core.u_in_port.drop_toggle", "u_core.u_in_reset_sync.chain[1]", "u_core.u_out_reset_sync.chain[1]", "u_core.u_spi.ack_toggle", "u_core.u_spi.read_toggle", "u_core.u_spi.write_toggle"]
reason = "port reset requests, the input port's drop toggle and the SPI handshake toggles, each into its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_port.u_fifo.wr_gray", "u_core.u_in_port.u_fifo.rd_gray", "u_core.u_out_port.u_fifo.wr_gray", "u_core.u_out_port.u_fifo.rd_gray"]
stages = 3
gated_by = ["u_core.u_in_port.u_fifo.u_rd_rst_sync.stage", "u_core.u_in_port.u_fifo.u_wr_rst_sync.stage", "u_core.u_out_port.u_fifo.u_rd_rst_sync.stage", "u_core.u_out_port.u_fifo.u_wr_rst_sync.stage", "u_core.u_in_reset_sync.chain", "u_core.u_out_reset_sync.chain", "u_core.in_reset_request", "u_core.out_reset_request"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, into three-stage synchronizers that each side's reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_port.u_fifo.store", "u_core.u_out_port.u_fifo.store"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_hold", "u_core.u_spi.read_address", "u_core.u_spi.write_address", "u_core.u_spi.write_data"]
reason = "SPI register address and data, held until the other side's synchronized toggle shows them taken"

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset_sync.chain[1]"]
reason = "the core domain's synchronized reset clears the SPI frame logic asynchronously, since spi_sclk runs only inside a frame"

# release 1.1: a tenth below release 1.0's 129.35 mW on the sign-off workload, for the compact
# outline of release 1.2 too
[[goal]]
figure = "power_mw"
max = 116.4
