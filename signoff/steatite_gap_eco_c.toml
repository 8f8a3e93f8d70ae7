# ------------------------------------------------------------------
# steatite_gap_eco_c.toml
# Sign-off of the steatite_gap top level with ECO C
# ------------------------------------------------------------------

include = ["signoff/steatite_gap.limits.toml", "signoff/steatite_gap.power.toml"]
design  = "build/eco_c/design.json"

# The partition's own whole run, which the levels check reads
[vars]
partition_run = "build/signoff/gap_port_eco_c"

# The top keeps its own netlist and routed layout. Its GDS is merged
# again with the revision's partition.
[files]
synth = "build/steatite_gap/1_synth.v"
def   = "build/steatite_gap/final.def"
gds   = "build/steatite_gap_eco_c/final.gds"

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
name   = "gap_port"
lef    = "build/gap_port_eco_c/gap_port.lef"
gds    = "build/gap_port_eco_c/final.gds"
lib    = { slow = "build/gap_port_eco_c/gap_port_slow.lib", fast = "build/gap_port_eco_c/gap_port_fast.lib", typical = "build/gap_port_eco_c/gap_port_typical.lib" }
report = "$partition_run/report.json"

# ------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# ------------------------------------------------------------------
# Transition and fanout limits of the specification, section 4.4
# ------------------------------------------------------------------

[timing]
max_slew_ns = 0.16
max_fanout  = 32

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

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.xreq", "u_reg_fabric.xack"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_wdata", "u_reg_port.hold_address"]
reason = "held in reg_clk flops while the internal request is high; the core captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_fabric.read_hold"]
reason = "held in clk flops while the internal acknowledge is high; reg_rdata loads only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "asynchronous core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes  = ["func"]
reason = "asynchronous register port reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_ready_sync.stage1", "u_core_ready_sync.stage2"]
modes  = ["func"]
reason = "asynchronous core reset pin into the register side's reset synchronizer, whose output holds off the acknowledge"

# Synthesis maps the synchronizer's test bypass (test_mode ? rst_n : stage2)
# to one OA222 gate whose consensus term (rst_n | stage2) keeps the pin in
# the cone of core_reset_dist. With test_mode at 0 the output equals stage2
# for every value of rst_n, because stage2 = 1 absorbs that term.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["core_reset_dist"]
modes  = ["func"]
reason = "the test bypass of the core reset synchronizer, held off by test_mode = 0; the pin reaches core_reset_dist only through a redundant consensus term"
