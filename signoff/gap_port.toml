# ------------------------------------------------------------------
# gap_port.toml
# Sign-off configuration of the gap_port partition
# ------------------------------------------------------------------

include = "signoff/gap_port.limits.toml"
design  = "designs/gap_port.json"

[files]
synth = "build/gap_port/1_synth.v"
def   = "build/gap_port/final.def"
gds   = "build/gap_port/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gap_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gap_port/shift.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# ------------------------------------------------------------------
# Port budgets, derived from the top's in the specification, section 6
# ------------------------------------------------------------------

[[timing.port]]
name = "pcs*"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "csr_r*"
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pcs*"
modes = ["shift"]
input_ns = [0.0, 3.04]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
