include = "signoff/gambrel_tpp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]", "rx_data[4]", "rx_data[5]", "rx_data[6]", "rx_data[7]",
         "tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]", "tx_data[4]", "tx_data[5]", "tx_data[6]", "tx_data[7]"]
stage = "layout"
reason = "the flow swaps flops for scan flops, stitches eight chains from rx_data[7:0] through a test_mode gate and muxes them onto tx_data[7:0]"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad"]
reason = "each output pad drives the 10 pF board load, above its Liberty capacitance limit, and is held to its tables' range"

# MACROS
# The bench's own models of the kit's SRAMs: the two-port one returns an unknown word when a port reads the
# word that the other port writes in the same cycle, and the single-port one can plant a defect in a word
# that no tributary uses (+cnt_fault).
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_1p_model.sv"]

[[macro]]
name = "tpp_sensor"
lef = "views/tpp_sensor.lef"
lib = { slow = "views/tpp_sensor_slow_1p08V_125C.lib", typical = "views/tpp_sensor_typ_1p20V_25C.lib", fast = "views/tpp_sensor_fast_1p32V_m40C.lib" }
model = ["model/tpp_sensor_model.sv"]

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# CORNERS
# The pad cells' Liberty comes with each locked corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# COVERAGE
[[coverage.exclude]]
module = "tpp_estore_read"
text = ["default: begin"]
reason = "the transmit byte map sends kind 0 for payload and 1 to 4 for V1 to V4 (1 to 3 for H1 to H3), so the other codes of the 3-bit kind never reach the read side"

[[coverage.exclude]]
module = "tpp_estore"
text = ["dec_break = (dec_addr[8:5] < 4'd12)"]
reason = "the decoded group is 3 x au plus a TUG-3 or STS-1 index of 0 to 2, at most 11, so the guard against groups 12 to 15 never takes its else arm"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["tx_fs"]
to = ["u_core.u_txasm.u_frame.u_txfs_sync.sync_stage1_q"]
reason = "the 8 kHz frame sync comes from outside, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["spi_csn", "spi_mosi", "spi_sck"]
to = ["u_core.u_regs.u_spi.u_spi_sync.sync_stage1_q"]
reason = "the SPI pins are sampled in clk and never used as a clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rxif.overflow_toggle", "u_core.u_rxif.read_binary[3]", "u_core.u_rxif.read_gray", "u_core.u_rxif.rx_up", "u_core.u_rxif.u_write_sync.d"]
reason = "Gray-coded FIFO pointers (synthesis shares the read pointer's top bit with its binary count), the overflow toggle and the receive-ready flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rxif.fifo_word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it is not written again until the read pointer has passed it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.reset_stage1_q", "u_core.u_core_reset_sync.reset_stage2_q", "u_core.u_rx_reset_sync.reset_stage1_q", "u_core.u_rx_reset_sync.reset_stage2_q"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through one synchronizer per domain"

[[crossing]]
scheme = "reset"
from = ["u_core.rx_reset"]
modes = ["func", "bist"]
reason = "RX_RESET asserts the rx_clk domain's reset asynchronously, and its release goes through that domain's reset synchronizer"
