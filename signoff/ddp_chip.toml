include = "signoff/ddp_chip.limits.toml"
design = "design.json"

[vars]
build = "build/ddp_chip"
final = "build/ddp_chip/6_final"

[files]
synth = "$build/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# CORNERS
# The pads have their own Liberty, at the I/O supply that goes with each core corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# The kit's model clocks its array through a mux of the two port clocks and has no fault
# hook. These models act on each port's own edge and can hold one cell stuck.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ddp_chip.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/ddp_chip.sdc"]
vars = { SIGNOFF_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/ddp_chip.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/ddp_chip.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# BOARD DRIVERS AND LOADS
# Every top port is the outer pin of a pad, so drivers and loads are those of the board.
[[timing.port]]
name = ["clk", "rst_n", "adc_clk", "adc_frame", "adc_data*", "spi_sck", "spi_cs_n", "spi_mosi",
        "spindle_index", "angle_tick", "test_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["spi_miso", "irq", "scan_out*"]
load_ff = 5000

# TEST MODES
# The tester drives every input 4 to 10 ns after the rising edge of clk at its pin and
# strobes every output 10 ns before the next one.
[[timing.port]]
name = ["rst_n", "adc_frame", "adc_data*", "spi_cs_n", "spi_mosi", "spindle_index", "angle_tick",
        "test_mode", "scan_en", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [4.0, 10.0]

[[timing.port]]
name = ["rpt_valid", "rpt_data*", "spi_miso", "irq", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# BOARD LOADS ON OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_rpt_clk/pad", "u_pad_rpt_valid/pad", "g_rpt_data*u_pad/pad"]
reason = """The report port drives 10 pF on the board. The 16 mA pads' Liberty limit is 2.1 pF at the \
slow corner, while their delay tables reach 15 pF, and the output budget was derived with about 4.3 ns \
of pad delay into that load."""

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "g_scan*u_pad_out/pad"]
reason = """These 4 mA pads drive 5 pF on the board, above their Liberty limit of 0.66 pF at the slow \
corner and within their delay tables, which reach 10 pF."""

# CROSSINGS
# The Gray pointers' top bits are shared with the binary counters by synthesis, and the SPI
# write toggle takes the name of its synchronizer's input.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray*", "u_core.u_fifo.wr_binary[3]", "u_core.u_fifo.rd_gray*",
        "u_core.u_fifo.rd_binary[3]"]
reason = "FIFO pointers in Gray code, of which one bit changes at each push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.overflow_toggle"]
reason = "one toggle for each dropped set, and sets are at least two ADC cycles apart"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.entries*"]
reason = "a FIFO word is read only once the write pointer that covers it has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_toggle", "u_core.u_spi.u_write_sync.d", "u_core.u_spi.read_ack"]
reason = "SPI request and answer toggles, one change for each frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_request_addr*", "u_core.u_spi.write_request_addr*",
        "u_core.u_spi.write_request_data*", "u_core.u_spi.read_hold*"]
reason = "request fields and read data are held from before their toggle until the next frame"

[[crossing]]
scheme = "synchroniser"
from = ["spindle_index", "angle_tick"]
modes = ["func", "bist"]
reason = "asynchronous position pulses, at least 20 ns high and low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = """The SPI frame and hand-off registers take rst_n without a synchronizer. spi_sck runs \
only inside a frame, and the host keeps spi_cs_n high while rst_n rises, so no clock edge meets \
the release."""

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["u_core.adc_run"]
reason = "the FIFO write side leaves reset through reset_sync on adc_clk once the read side has"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones and the chains are stitched after synthesis"

# POWER
# The grid is judged at peak workload, so power is averaged over the heaviest 1,000 clk cycles
# of the line-rate stream and not over the whole run, whose reset, table sweep and SPI set-up
# leave the core idle. The 8.7 us window spans many periods of the slowest resonance of package
# and die supply, so its mean current is a static load. tests/power_window.py (make
# power_window) found the window in the net toggles of the workload on the final netlists of
# the probe runs r4 and r8 of this release's RTL (runs/power.rst); release 1.1's window was
# 77,900 to 86,600 ns, before the channel logic's clock gates moved the heaviest stretch. It
# must be run again when the RTL, the case program or the bench's timing changes.
[power]
workload = "test=workload"
mode = "func"
from_ns = 121000
to_ns = 129700
