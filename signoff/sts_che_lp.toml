# STS channel estimator macro, release 1.2: the 1.1 function with its idle
# register banks behind clock gates, laid out again on the 1.0 footprint.
# The outline and the power grid are those of 1.0, so the feed points are too.
include = [
  "signoff/sts_che_lp.limits.toml",
  "signoff/sts_che.power.toml",
  "signoff/sts_che_lp.frozen.toml",
  "signoff/sts_che_lp.faults.toml",
]
design = "designs/sts_che_lp.json"

[files]
synth = "build/sts_che_lp/synth.v"
def = "build/sts_che_lp/final.def"
gds = "build/sts_che_lp/final.gds"

# Tests of our own beyond the twelve runs, in a copy of the release bench
# that make extra-sources writes. They count for coverage and mutants.
[[extra_bench]]
top = "sts_che_extra_tb"
files = ["build/lp_src/tb/sram_rules.sv", "build/extra/lp/sts_che_extra_tb.sv"]
inc = ["tests/extra"]
plusargs = ["+test=full_scale_parts", "+test=full_scale_ignored", "+test=loop_gains", "+test=count_saturation"]

# The readout tests around bist_en, in a copy of the release bench that
# make readout-sources writes
[[extra_bench]]
top = "sts_che_readout_tb"
files = ["build/lp_src/tb/sram_rules.sv", "build/readout/lp/sts_che_readout_tb.sv"]
inc = ["tests/readout"]
plusargs = ["+test=bist_held_header", "+test=bist_held_middle", "+test=bist_held_last", "+test=bist_overrun_sweep"]

# Kit SRAMs. They simulate as the kit's behavioural cores inside our own
# models, which carry the testbench's monitors on every port.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "build/lp_src/tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "build/lp_src/tb/sram_models.sv"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sts_che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sts_che_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by location after the first placement"

# Port budgets that the specification sets beyond the locked ones. Entries
# for the shift mode come name by name first, then one for every other port.
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "readout_ready"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg_clk"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

# The 1P SRAM view read here gives A_DOUT a maximum capacitance a million
# times below the kit's datasheet value (6.4e-14 pF for 0.064 pF), which no
# cell can meet. The constraints hold these pins to the datasheet value.
[[timing.macro_pin]]
name = ["u_segment_mem*.u_sram/A_DOUT*"]
reason = "the view's max_capacitance on A_DOUT is 1e6 times below the datasheet's 0.064 pF; held to 0.064 pF by the constraints"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.echo", "u_registers.request", "u_registers.reset_done"]
reason = "the handshake's request, acknowledge, reset flag and echo each cross through che_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_write", "u_registers.held_addr", "u_registers.held_wdata"]
reason = "the reg_clk side holds its copy of the host's bus while the request is up, and the compute side takes it only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_hold"]
reason = "the compute side holds the read data while its acknowledge is up, and the reg_clk side takes it on the synchronized acknowledge"

# Resets, asserted asynchronously and released through che_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.meta", "u_clk_reset_sync.released"]
modes = ["func"]
reason = "compute reset pin into its two-flop release synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_clk_reset_sync.meta", "u_reg_clk_reset_sync.released"]
modes = ["func"]
reason = "register port reset pin into its two-flop release synchronizer"

