include = "signoff/baitfish_rx.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/baitfish_rx/results/ihp-sg13g2/baitfish_rx/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_finished.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/constraints/baitfish_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/baitfish_rx_shift.sdc"]

# PORT BUDGETS OF THE SPECIFICATION
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]    # change 0 to 20 ns after SCLK falls
modes = ["func"]
input_ns = [0.0, 20.0]
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]  # in functional mode a chain may start on the partition's own segment
modes = ["func"]
input_ns = [0.4, 3.3]
[[timing.port]]
name = ["*"]                       # the tester drives every input 2 to 16 ns after a rising edge and masks the functional outputs
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 0.0]
[[timing.port]]
name = ["scan_out*"]               # held steady and sampled from 24 ns after a rising edge to 2 ns after the next
modes = ["shift"]
output_ns = [-2.0, 16.0]

# The output pads' Liberty limits of about 2.6 pF and 1.2 ns lie below the board's
# 10 pF, which their delay tables still cover.
[[timing.macro_pin]]
name = ["pad_east_out_*/pad", "pad_south_spi_miso/pad", "pad_south_irq/pad", "pad_south_ovf/pad", "pad_north_scan_out*/pad"]
reason = "the board's 10 pF load is beyond the pad's capacitance and slew limits but within its delay tables"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "viterbi_acs"
lef = "build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base/viterbi_acs.lef"
gds = "build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base/6_final.gds"
lib = { slow = "build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base/viterbi_acs_slow.lib", typical = "build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base/viterbi_acs_typ.lib", fast = "build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base/viterbi_acs_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.request_toggle", "u_core.u_spi.command_read", "u_core.u_spi.command_address", "u_core.u_spi.command_data"]
modes = ["func"]
reason = "the SPI command registers leave reset asynchronously to SCLK, which may run in a frame when rst_n rises. The core takes a request only after it has seen spi_cs_n high since the reset, so that frame's request toggle and command are ignored, and the next frame writes its command at the SCLK edge that toggles its request"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.bit_count_reg", "u_core.u_spi.shift_reg", "u_core.u_spi.frame_read_reg", "u_core.u_spi.miso_shift_reg"]
modes = ["func"]
reason = "the SPI frame registers may leave reset next to an SCLK edge of a frame that runs when rst_n rises. That frame is ignored to its end, and spi_cs_n high holds these registers in reset again until the next frame starts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is released through two-flop synchronizers in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["func"]
reason = "an outside pin, synchronized into clk_core to arm the request path"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.overflow_flag", "u_core.u_sample_fifo.read_gray", "u_core.u_sample_fifo.write_binary[4]", "u_core.u_sample_fifo.write_gray", "u_core.u_spi.request_toggle"]
modes = ["func"]
reason = "Gray pointers of the sample FIFO, whose top bit synthesis shares with the binary count, its overflow flag and the SPI request toggle, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.storage"]
to = ["u_core.u_sample_writer.word_chan", "u_core.u_sample_writer.word_data", "u_core.u_sample_writer.word_sof"]
modes = ["func"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.read_data"]
to = ["u_core.u_spi.miso_shift_reg"]
modes = ["func"]
reason = "read data held from the synchronized request until the frame ends, loaded into the MISO register on SCLK"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command_address", "u_core.u_spi.command_data", "u_core.u_spi.command_read"]
modes = ["func"]
reason = "SPI command held stable while its request toggle is synchronized into clk_core"
