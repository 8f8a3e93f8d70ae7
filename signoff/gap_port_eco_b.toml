# ------------------------------------------------------------------
# gap_port_eco_b.toml
# Sign-off of the gap_port partition with ECO B
# ------------------------------------------------------------------

include = "signoff/gap_port.limits.toml"
design  = "build/eco_b/gap_port.json"

[files]
synth = "build/gap_port_eco_b/1_synth.v"
def   = "build/gap_port_eco_b/final.def"
gds   = "build/gap_port_eco_b/final.gds"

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
# Transition and fanout limits of the specification, section 4.4
# ------------------------------------------------------------------

[timing]
max_slew_ns = 0.16
max_fanout  = 32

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

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# Bits [65:10] of each 66-bit block, block b at pcs_data[66b+65:66b]
[[allow]]
what = "unread_input"
names = [
  "pcs_data[10]", "pcs_data[11]", "pcs_data[12]", "pcs_data[13]", "pcs_data[14]", "pcs_data[15]", "pcs_data[16]", "pcs_data[17]",
  "pcs_data[18]", "pcs_data[19]", "pcs_data[20]", "pcs_data[21]", "pcs_data[22]", "pcs_data[23]", "pcs_data[24]", "pcs_data[25]",
  "pcs_data[26]", "pcs_data[27]", "pcs_data[28]", "pcs_data[29]", "pcs_data[30]", "pcs_data[31]", "pcs_data[32]", "pcs_data[33]",
  "pcs_data[34]", "pcs_data[35]", "pcs_data[36]", "pcs_data[37]", "pcs_data[38]", "pcs_data[39]", "pcs_data[40]", "pcs_data[41]",
  "pcs_data[42]", "pcs_data[43]", "pcs_data[44]", "pcs_data[45]", "pcs_data[46]", "pcs_data[47]", "pcs_data[48]", "pcs_data[49]",
  "pcs_data[50]", "pcs_data[51]", "pcs_data[52]", "pcs_data[53]", "pcs_data[54]", "pcs_data[55]", "pcs_data[56]", "pcs_data[57]",
  "pcs_data[58]", "pcs_data[59]", "pcs_data[60]", "pcs_data[61]", "pcs_data[62]", "pcs_data[63]", "pcs_data[64]", "pcs_data[65]",
  "pcs_data[76]", "pcs_data[77]", "pcs_data[78]", "pcs_data[79]", "pcs_data[80]", "pcs_data[81]", "pcs_data[82]", "pcs_data[83]",
  "pcs_data[84]", "pcs_data[85]", "pcs_data[86]", "pcs_data[87]", "pcs_data[88]", "pcs_data[89]", "pcs_data[90]", "pcs_data[91]",
  "pcs_data[92]", "pcs_data[93]", "pcs_data[94]", "pcs_data[95]", "pcs_data[96]", "pcs_data[97]", "pcs_data[98]", "pcs_data[99]",
  "pcs_data[100]", "pcs_data[101]", "pcs_data[102]", "pcs_data[103]", "pcs_data[104]", "pcs_data[105]", "pcs_data[106]", "pcs_data[107]",
  "pcs_data[108]", "pcs_data[109]", "pcs_data[110]", "pcs_data[111]", "pcs_data[112]", "pcs_data[113]", "pcs_data[114]", "pcs_data[115]",
  "pcs_data[116]", "pcs_data[117]", "pcs_data[118]", "pcs_data[119]", "pcs_data[120]", "pcs_data[121]", "pcs_data[122]", "pcs_data[123]",
  "pcs_data[124]", "pcs_data[125]", "pcs_data[126]", "pcs_data[127]", "pcs_data[128]", "pcs_data[129]", "pcs_data[130]", "pcs_data[131]",
  "pcs_data[142]", "pcs_data[143]", "pcs_data[144]", "pcs_data[145]", "pcs_data[146]", "pcs_data[147]", "pcs_data[148]", "pcs_data[149]",
  "pcs_data[150]", "pcs_data[151]", "pcs_data[152]", "pcs_data[153]", "pcs_data[154]", "pcs_data[155]", "pcs_data[156]", "pcs_data[157]",
  "pcs_data[158]", "pcs_data[159]", "pcs_data[160]", "pcs_data[161]", "pcs_data[162]", "pcs_data[163]", "pcs_data[164]", "pcs_data[165]",
  "pcs_data[166]", "pcs_data[167]", "pcs_data[168]", "pcs_data[169]", "pcs_data[170]", "pcs_data[171]", "pcs_data[172]", "pcs_data[173]",
  "pcs_data[174]", "pcs_data[175]", "pcs_data[176]", "pcs_data[177]", "pcs_data[178]", "pcs_data[179]", "pcs_data[180]", "pcs_data[181]",
  "pcs_data[182]", "pcs_data[183]", "pcs_data[184]", "pcs_data[185]", "pcs_data[186]", "pcs_data[187]", "pcs_data[188]", "pcs_data[189]",
  "pcs_data[190]", "pcs_data[191]", "pcs_data[192]", "pcs_data[193]", "pcs_data[194]", "pcs_data[195]", "pcs_data[196]", "pcs_data[197]",
  "pcs_data[208]", "pcs_data[209]", "pcs_data[210]", "pcs_data[211]", "pcs_data[212]", "pcs_data[213]", "pcs_data[214]", "pcs_data[215]",
  "pcs_data[216]", "pcs_data[217]", "pcs_data[218]", "pcs_data[219]", "pcs_data[220]", "pcs_data[221]", "pcs_data[222]", "pcs_data[223]",
  "pcs_data[224]", "pcs_data[225]", "pcs_data[226]", "pcs_data[227]", "pcs_data[228]", "pcs_data[229]", "pcs_data[230]", "pcs_data[231]",
  "pcs_data[232]", "pcs_data[233]", "pcs_data[234]", "pcs_data[235]", "pcs_data[236]", "pcs_data[237]", "pcs_data[238]", "pcs_data[239]",
  "pcs_data[240]", "pcs_data[241]", "pcs_data[242]", "pcs_data[243]", "pcs_data[244]", "pcs_data[245]", "pcs_data[246]", "pcs_data[247]",
  "pcs_data[248]", "pcs_data[249]", "pcs_data[250]", "pcs_data[251]", "pcs_data[252]", "pcs_data[253]", "pcs_data[254]", "pcs_data[255]",
  "pcs_data[256]", "pcs_data[257]", "pcs_data[258]", "pcs_data[259]", "pcs_data[260]", "pcs_data[261]", "pcs_data[262]", "pcs_data[263]",
  "pcs_data[274]", "pcs_data[275]", "pcs_data[276]", "pcs_data[277]", "pcs_data[278]", "pcs_data[279]", "pcs_data[280]", "pcs_data[281]",
  "pcs_data[282]", "pcs_data[283]", "pcs_data[284]", "pcs_data[285]", "pcs_data[286]", "pcs_data[287]", "pcs_data[288]", "pcs_data[289]",
  "pcs_data[290]", "pcs_data[291]", "pcs_data[292]", "pcs_data[293]", "pcs_data[294]", "pcs_data[295]", "pcs_data[296]", "pcs_data[297]",
  "pcs_data[298]", "pcs_data[299]", "pcs_data[300]", "pcs_data[301]", "pcs_data[302]", "pcs_data[303]", "pcs_data[304]", "pcs_data[305]",
  "pcs_data[306]", "pcs_data[307]", "pcs_data[308]", "pcs_data[309]", "pcs_data[310]", "pcs_data[311]", "pcs_data[312]", "pcs_data[313]",
  "pcs_data[314]", "pcs_data[315]", "pcs_data[316]", "pcs_data[317]", "pcs_data[318]", "pcs_data[319]", "pcs_data[320]", "pcs_data[321]",
  "pcs_data[322]", "pcs_data[323]", "pcs_data[324]", "pcs_data[325]", "pcs_data[326]", "pcs_data[327]", "pcs_data[328]", "pcs_data[329]",
  "pcs_data[340]", "pcs_data[341]", "pcs_data[342]", "pcs_data[343]", "pcs_data[344]", "pcs_data[345]", "pcs_data[346]", "pcs_data[347]",
  "pcs_data[348]", "pcs_data[349]", "pcs_data[350]", "pcs_data[351]", "pcs_data[352]", "pcs_data[353]", "pcs_data[354]", "pcs_data[355]",
  "pcs_data[356]", "pcs_data[357]", "pcs_data[358]", "pcs_data[359]", "pcs_data[360]", "pcs_data[361]", "pcs_data[362]", "pcs_data[363]",
  "pcs_data[364]", "pcs_data[365]", "pcs_data[366]", "pcs_data[367]", "pcs_data[368]", "pcs_data[369]", "pcs_data[370]", "pcs_data[371]",
  "pcs_data[372]", "pcs_data[373]", "pcs_data[374]", "pcs_data[375]", "pcs_data[376]", "pcs_data[377]", "pcs_data[378]", "pcs_data[379]",
  "pcs_data[380]", "pcs_data[381]", "pcs_data[382]", "pcs_data[383]", "pcs_data[384]", "pcs_data[385]", "pcs_data[386]", "pcs_data[387]",
  "pcs_data[388]", "pcs_data[389]", "pcs_data[390]", "pcs_data[391]", "pcs_data[392]", "pcs_data[393]", "pcs_data[394]", "pcs_data[395]",
]
reason = "gap and train measurement needs only each block's sync header and block type; the octets after the type field are data or idle characters that no count depends on, and the PCS interface keeps its full width"

# ------------------------------------------------------------------
# Revision against the routed base
# ------------------------------------------------------------------

# The patch adds no register, so the clock tree and the scan chains are
# those of the base. The cells listed are a base gate that drives nothing
# once the patch is in, and is removed, and base cells that legalization
# moved by one site beside the patch's cells.
[frozen]
start  = "build/gap_port/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_30288_", "_30051_", "_30090_", "_30171_"]
reason = "a gate of the base that the functional patch leaves without a load (_30288_), and cells of the base that legalization moved by one site beside the patch's cells (_30051_, _30090_, _30171_), counted among the cells moved"

# At most 1.5% of the partition's cells (fill, taps and memories left
# out) may be added or moved: 315 of the 21,016 before the spare cells,
# which the bar keeps, against 325 of the 21,694 with them.
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 315
