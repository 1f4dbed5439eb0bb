# Corners, pins, crossings and supplies of acq_chip, for each of its layouts

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Corners with the pad library beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board drivers and loads of every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# Scan pins, budgets of the tester
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The SPI pins keep their budgets in shift mode
[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 8.0]

# Output pads
# The board load of 5 pF lies above the output pads' Liberty limits (0.66 pF for
# sg13g2_IOPadOut4mA, 2.2 pF for sg13g2_IOPadTriOut16mA), while their delay and slew
# tables reach 10 pF, so these pins are held to the tables' range.
[[timing.macro_pin]]
name = ["pad_irq/pad", "pad_spi_miso/pad", "pad_scan_out_*/pad"]
reason = "The pads drive the 5 pF board load of the design specification, which lies inside their delay and slew tables but above the Liberty capacitance limit."

# Sample word
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.word_toggle"]
reason = "The word toggle flips once for every 16 samples and is synchronized into clk_core to qualify the held sample word (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.held_word"]
to = ["u_core.u_capture.buf_din"]
reason = "The 64-bit sample word is held for 16 sample periods and is taken into clk_core only one cycle after the synchronized word toggle changes (design specification, Clocks, resets and modes)."

# Capture request
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.request"]
reason = "The capture request is a level that enables packing, synchronized into clk_sample by a two-stage synchronizer (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_request_sync.q"]
reason = "The synchronized capture request returns to clk_core as the acknowledge, through a second two-stage synchronizer (design specification, Clocks, resets and modes)."

# SPI write
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle"]
reason = "The write toggle flips once a write frame's 32nd data bit is taken and is synchronized into clk_core (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_address", "u_core.u_spi.write_data"]
to = ["u_core.u_regs.write_address_core", "u_core.u_regs.write_data_core"]
reason = "The write address and data are held in the SPI domain until the next write frame and are loaded into clk_core by the strobe from the synchronized write toggle (design specification, Clocks, resets and modes)."

# SPI read
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_toggle"]
reason = "The read toggle flips after the address byte of a read frame and is synchronized into clk_core (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_address"]
to = ["u_core.u_regs.read_address_core"]
reason = "The read address is held in the SPI domain until the next read frame and is loaded into clk_core by the strobe from the synchronized read toggle (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.read_ack_toggle"]
reason = "The read acknowledge toggles when the core has loaded the read data and is synchronized into spi_sclk during the dummy byte (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_data"]
to = ["u_core.u_spi.shift"]
reason = "The read data is held in the core and loaded into the SPI shift register at the end of the dummy byte only when the synchronized acknowledge matches the read toggle (design specification, Clocks, resets and modes)."

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "The SPI domain takes rst_n without a synchronizer, because spi_sclk is idle while spi_cs_n is high and the first frame starts at least 100 ns after rst_n rises (design specification, Clocks, resets and modes, and interface specification, Timing at the pins)."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released in clk_core and clk_sample through their own reset synchronizers (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode every reset comes from rst_n directly, past the reset synchronizers, so that the tester controls it (design specification, Clocks, resets and modes)."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flip-flop for a scan flip-flop and stitches 15 chains after global placement, and the chain outputs pass an AND gate with test_mode, so the functional mode holds scan_en and test_mode at 0."

# Supply feed points
# Each core supply pad feeds its net's rail in the pad ring, and each point lies on the
# grid wire that joins that rail nearest the pad: the ring's TopMetal2 straps on the
# east and west sides, the pad's own straps on the north and south sides, one point on
# each piece of a strap that is split for the kit's slit rule. The west and
# east VDD pads have no strap of their own; the nearest VDD strap lands 9 um beyond the
# pad's edge on the same rail.
[power.sources]
VDD = [
  ["TopMetal2", 281.0, 785.33],
  ["TopMetal2", 281.0, 2609.33],
  ["TopMetal2", 719.75, 2864.0],
  ["TopMetal2", 752.25, 2864.0],
  ["TopMetal2", 2391.75, 2864.0],
  ["TopMetal2", 2424.25, 2864.0],
  ["TopMetal2", 2869.0, 1393.33],
  ["TopMetal2", 1479.75, 286.0],
  ["TopMetal2", 1512.25, 286.0],
]
VSS = [
  ["TopMetal2", 301.0, 1344.99],
  ["TopMetal1", 1470.65, 2847.0],
  ["TopMetal1", 1493.47, 2847.0],
  ["TopMetal1", 1516.83, 2847.0],
  ["TopMetal2", 2849.0, 736.99],
  ["TopMetal2", 2849.0, 2408.99],
  ["TopMetal1", 712.65, 303.0],
  ["TopMetal1", 736.47, 303.0],
  ["TopMetal1", 757.83, 303.0],
  ["TopMetal1", 2401.88, 303.0],
  ["TopMetal1", 2427.63, 303.0],
]
