# Row of four abutted copies of release 1.2, from its hand-off set
include = ["signoff/sts_che_row_lp.limits.toml", "signoff/sts_che_row_lp.faults.toml"]
design = "designs/sts_che_row_lp.json"

# The row owns no cells of its own, only the four copies.
cells = 4

[timing]
depth_derates = "the copies' views carry the 5% derates of their own clock insertion, so the row adds no late derate on them and derates their early delay arcs by 0.95/1.05 for hold"

[files]
synth = "build/sts_che_row_lp/synth.v"
def = "build/sts_che_row_lp/final.def"
gds = "build/sts_che_row_lp/final.gds"

# A row case of our own that reaches full scale, in a copy of the release
# row bench that make extra-sources writes
[[extra_bench]]
top = "sts_che_row_extra_tb"
files = ["build/extra/lp/sts_che_row_extra_tb.sv"]
inc = ["tests/extra"]
plusargs = ["+test=row_full_scale"]

# the hardened copy, as handed off
[[macro]]
name = "sts_che"
lef = "build/handoff_lp/sts_che.lef"
gds = "build/handoff_lp/sts_che.gds"
report = "build/signoff/sts_che_lp/report.json"
lib = { slow = "build/handoff_lp/sts_che_slow_1p08V_125C.lib", typical = "build/handoff_lp/sts_che_typ_1p20V_25C.lib", fast = "build/handoff_lp/sts_che_fast_1p32V_m40C.lib" }

# kit SRAMs inside each copy
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sts_che_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sts_che_row_shift.sdc"]

# Port budgets that the specification sets beyond the locked ones, for
# every copy's ports. Entries for the shift mode come name by name first.
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "readout_ready_*"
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
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg_clk_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg_rst_n_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode_*"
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

# Coverage is measured over the copies as the row bench drives them through
# the row's pins. Mutants are drawn in the row's own wiring only.
[[mutants.keep]]
module = "sts_che"
reason = "mutants inside the copy are drawn and caught in the macro's own sign-off run"

# Each copy synchronizes its own asynchronous inputs, which the copy's own
# crossing check judges.
[[crossing]]
scheme = "other"
from = ["rst_n_*", "reg_rst_n_*"]
reason = "resets of each copy, released inside the copy through its own synchronizers"
