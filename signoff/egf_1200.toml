include = "signoff/egf_1200.limits.toml"
design = "design_1200.json"
related_clocks = [["clk", "clk_cfg"]]

[vars]
results = "build/flow/results/asap7/egf/eco"

[files]
synth = "build/synth/egf.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egf_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egf_1200_shift.sdc"]

# shift budgets of 2 ns each way at 100 MHz, for the scan ports and the quiet functional ports alike
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports carry no data in functional mode. They take the detection budget there, so that the first
# and last register of every chain stay timed against clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# SRAM macros, simulated by the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer in its own domain"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers and chains are added by the layout flow, and the RTL ties the scan outputs low"

# ports that the interface leaves unread or constant
[[allow]]
what = "unread_input"
names = ["det_tlast"]
reason = "kept for AXI4-Stream compliance and ignored, because every detection is a single beat"

[[allow]]
what = "unread_input"
names = [
  "det_tdata[65]", "det_tdata[66]", "det_tdata[67]", "det_tdata[68]", "det_tdata[69]",
  "det_tdata[70]", "det_tdata[71]", "det_tdata[80]", "det_tdata[81]", "det_tdata[82]",
  "det_tdata[83]", "det_tdata[84]", "det_tdata[85]", "det_tdata[86]", "det_tdata[87]",
  "det_tdata[88]", "det_tdata[89]", "det_tdata[90]", "det_tdata[91]", "det_tdata[92]",
  "det_tdata[93]", "det_tdata[94]", "det_tdata[95]", "det_tdata[96]", "det_tdata[97]",
  "det_tdata[98]", "det_tdata[99]", "det_tdata[100]", "det_tdata[101]", "det_tdata[102]",
  "det_tdata[103]", "det_tdata[104]", "det_tdata[105]", "det_tdata[106]", "det_tdata[107]",
  "det_tdata[108]", "det_tdata[109]", "det_tdata[110]", "det_tdata[111]", "det_tdata[112]",
  "det_tdata[113]", "det_tdata[114]", "det_tdata[115]", "det_tdata[116]", "det_tdata[117]",
  "det_tdata[118]", "det_tdata[119]", "det_tdata[120]", "det_tdata[121]", "det_tdata[122]",
  "det_tdata[123]", "det_tdata[124]", "det_tdata[125]", "det_tdata[126]", "det_tdata[127]"
]
reason = "reserved bits of the detection beat, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of every response is low"

# Logic power (sign-off's instances without the SRAMs, TT, workload) within the specification's
# bound at 1.2 GHz, and the static drop of the worse rail no larger than release 2.0's 1.7113%
# (run release-2.0-1200), so that a new layout that misses either fails here.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.7

[[goal]]
figure = "ir_drop_pct"
max = 1.7113

# hand-off views, rebuilt by make views
[[rebuilt]]
committed = "views/egf.lef"
built = "build/views/egf.lef"

[[rebuilt]]
committed = "views/egf_*.lib"
built = "build/views/egf_*.lib"
