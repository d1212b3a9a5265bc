include = "signoff/bpm_chip.limits.toml"
design = "design.json"
patience = 6

# The layout to judge: the flow's own, or the sign-off ECO's with -D layout=build/bpm_chip_eco
[vars]
layout = "build/bpm_chip"

[files]
synth = "build/bpm_chip/synth/bpm_chip.v"
odb = "$layout/final/bpm_chip.odb"
gds = "$layout/final/bpm_chip.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bpm_chip_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bpm_chip_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpm_chip_shift.sdc"]

# Tester budgets in scan shift and capture, against clk_adc at the pin
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "trigger"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "clk_out"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Reset into the clk_adc domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync.release_meta"]
modes = ["func", "mbist"]
reason = "rst_n passes a two-flop synchronizer whose flops have no clear, so both of its edges reach the clk_adc registers synchronized"

# Reset of the SPI domain
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "the sclk domain has no release synchronizer, because sclk runs only inside a frame. rst_n clears the frame logic, the handshake toggles and the answer synchronizer asynchronously, and spi_cs_n must be high when rst_n rises, so no sclk edge comes near the release"

# Post-mortem trigger
[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
modes = ["func", "mbist"]
reason = "the trigger pin passes a two-flop synchronizer in the clk_adc domain"

# SPI handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request", "u_core.u_spi.answer"]
reason = "each access flips the request toggle into clk_adc and the answer toggle back into sclk, and each passes a two-flop synchronizer"

# Words held across the SPI handshake
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.address", "u_core.u_spi.write_data", "u_core.u_spi.hold_write", "u_core.u_spi.read_hold"]
reason = "the address, write word and read word stay still from before their toggle flips until the other side has taken them, and the other side takes them only on the synchronized toggle"

# Reset bypass in test mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer is bypassed, so rst_n, driven by the tester against clk_adc, resets every clk_adc register directly"

# Output pads on the board load
[[timing.macro_pin]]
name = ["u_pad_clk_out/pad", "u_pad_out_valid/pad", "g_out*u_pad_data/pad", "u_pad_spi_miso/pad"]
reason = "the 10 pF board load lies above the pads' max_capacitance of about 2.1 pF but inside their delay tables, which reach 15 pF (10 pF for the three-state pad)"

# Scan flops and chains that placement adds
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan is stitched after placement on the functional pins, so the netlists agree with the test inputs low"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a lockup latch wherever a chain passes from one clock branch to another, so that the next branch takes the bit half a cycle late whatever the skew between them"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "bpm_spi"
text = ["miso_shift <= answered ? read_hold : '0;"]
reason = "a read is answered within four clk_adc cycles of the 16th rising edge and reaches the sclk side by about edge 20, so the turnaround at edge 24 always finds it while clk_adc runs and sclk keeps to 20 MHz, as the interface guide requires. The zero word guards only against a stopped clk_adc"

[[coverage.exclude]]
module = "bpm_stream"
text = ["default: begin"]
reason = "the accumulation state is reset to one of its three coded values and every arm assigns a coded value, so the fourth code of the two-bit state is never entered and the default arm is only a guard"

# Load the grid with the sustained part of the functional workload, which puts more on the
# core grid than MBIST on all eight macros. Each supply net is fed at its pins on the core
# supply pads.
[power]
workload = "test=workload"
mode = "func"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
