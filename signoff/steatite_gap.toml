# ------------------------------------------------------------------
# steatite_gap.toml
# Sign-off configuration of the steatite_gap top level
# ------------------------------------------------------------------

include = ["signoff/steatite_gap.limits.toml", "signoff/steatite_gap.power.toml"]
design  = "design.json"

[files]
synth = "build/steatite_gap/1_synth.v"
def   = "build/steatite_gap/final.def"
gds   = "build/steatite_gap/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/steatite_gap/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/steatite_gap/shift.sdc"]

# ------------------------------------------------------------------
# Memories and partitions
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "gap_port"
lef  = "build/gap_port/gap_port.lef"
gds  = "build/gap_port/final.gds"
lib  = { slow = "build/gap_port/gap_port_slow.lib", fast = "build/gap_port/gap_port_fast.lib", typical = "build/gap_port/gap_port_typical.lib" }

# ------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# ------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------

# Scan ports carry only a shift budget in the specification. In func they
# are held by scan_en = 0 and get a nominal budget at the spine's west end.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------
# Views rebuilt by the flow
# ------------------------------------------------------------------

# The bump feed points follow the top's grid and bump plan.
[[rebuilt]]
committed = "signoff/steatite_gap.power.toml"
built     = "build/steatite_gap/power_sources.toml"
