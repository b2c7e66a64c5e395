include = "signoff/pfu.limits.toml"
name = "pfu-range-repair"
design = "eco/range-repair/design.json"

[files]
synth = "build/range-repair/flow/results/asap7/pfu/range-repair/1_2_yosys.v"
def = "build/range-repair/flow/results/asap7/pfu/range-repair/6_final.def"
gds = "build/range-repair/flow/results/asap7/pfu/range-repair/6_final.gds"

[frozen]
start = "build/repair/flow/results/asap7/pfu/repair/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "both revisions are built from one floorplan with identical pins, so the range keeps the base's outline and pins while its cells, clock tree and wiring are new"

[[mode]]
name = "func"
sdc = ["constraints/pfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# the kit ships no model of this one, so the project's stands in
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through a two-flop synchronizer in each clock domain (u_core_reset on clk, u_apb.u_core_reset_early on pclk)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the raw resets drive the registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request into the core, first half of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write", "u_apb.addr", "u_apb.wdata"]
reason = "held by the APB side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack_core"]
reason = "core acknowledge back to the APB side, second half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata_core", "u_registers.error_core"]
reason = "loaded into the core holding register before the acknowledge rises and kept through a core reset, which does not clear it, until the core executes a request or refuses one still up after a reset; the APB side takes it only while it sees the acknowledge with its request up, and a word that such a refusal may change under it is answered with pslverr, since the APB side sees rst_n at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "synchronized core reset, seen by the APB side so that it answers core register accesses with an error"

# the range netlist: the base's 32,328 synthesized cells and the 4,000 by which the
# requirements' estimate grows with the drop (46,000 to 50,000)
[[goal]]
figure = "synth_cells"
max = 36400

# the base's outline: die 193.968 x 120.960 um
[[goal]]
figure = "die_area_um2"
min = 23462
max = 23463

# supply feed points, written by scripts/power_sources.py from the final DEF
[power]
# VDD: 12 bumps, 75 points
sources.VDD = [
  ["M9", 10.360, 2.480],
  ["M9", 10.360, 6.480],
  ["M9", 10.360, 10.480],
  ["M9", 10.360, 14.480],
  ["M9", 10.360, 18.480],
  ["M9", 10.360, 52.480],
  ["M9", 10.360, 56.480],
  ["M9", 10.360, 60.480],
  ["M9", 10.360, 64.480],
  ["M9", 10.360, 68.480],
  ["M9", 10.360, 102.480],
  ["M9", 10.360, 106.480],
  ["M9", 10.360, 110.480],
  ["M9", 10.360, 114.480],
  ["M9", 10.360, 118.480],
  ["M9", 53.560, 2.480],
  ["M9", 53.560, 6.480],
  ["M9", 53.560, 10.480],
  ["M9", 53.560, 14.480],
  ["M9", 53.560, 18.480],
  ["M9", 53.560, 52.480],
  ["M9", 53.560, 56.480],
  ["M9", 53.560, 60.480],
  ["M9", 53.560, 64.480],
  ["M9", 53.560, 68.480],
  ["M9", 53.560, 102.480],
  ["M9", 53.560, 106.480],
  ["M9", 53.560, 110.480],
  ["M9", 53.560, 114.480],
  ["M9", 53.560, 118.480],
  ["M9", 107.960, 2.480],
  ["M9", 107.960, 6.480],
  ["M9", 107.960, 10.480],
  ["M9", 107.960, 14.480],
  ["M9", 107.960, 18.480],
  ["M9", 96.760, 2.480],
  ["M9", 96.760, 6.480],
  ["M9", 96.760, 10.480],
  ["M9", 96.760, 14.480],
  ["M9", 96.760, 18.480],
  ["M9", 107.960, 52.480],
  ["M9", 107.960, 56.480],
  ["M9", 107.960, 60.480],
  ["M9", 107.960, 64.480],
  ["M9", 107.960, 68.480],
  ["M9", 96.760, 52.480],
  ["M9", 96.760, 56.480],
  ["M9", 96.760, 60.480],
  ["M9", 96.760, 64.480],
  ["M9", 96.760, 68.480],
  ["M9", 107.960, 102.480],
  ["M9", 107.960, 106.480],
  ["M9", 107.960, 110.480],
  ["M9", 107.960, 114.480],
  ["M9", 107.960, 118.480],
  ["M9", 96.760, 102.480],
  ["M9", 96.760, 106.480],
  ["M9", 96.760, 110.480],
  ["M9", 96.760, 114.480],
  ["M9", 96.760, 118.480],
  ["M9", 151.160, 2.480],
  ["M9", 151.160, 6.480],
  ["M9", 151.160, 10.480],
  ["M9", 151.160, 14.480],
  ["M9", 151.160, 18.480],
  ["M9", 151.160, 52.480],
  ["M9", 151.160, 56.480],
  ["M9", 151.160, 60.480],
  ["M9", 151.160, 64.480],
  ["M9", 151.160, 68.480],
  ["M9", 151.160, 102.480],
  ["M9", 151.160, 106.480],
  ["M9", 151.160, 110.480],
  ["M9", 151.160, 114.480],
  ["M9", 151.160, 118.480],
]
# VSS: 8 bumps, 40 points
sources.VSS = [
  ["M9", 28.760, 27.480],
  ["M9", 28.760, 31.480],
  ["M9", 28.760, 35.480],
  ["M9", 28.760, 39.480],
  ["M9", 28.760, 43.480],
  ["M9", 28.760, 77.480],
  ["M9", 28.760, 81.480],
  ["M9", 28.760, 85.480],
  ["M9", 28.760, 89.480],
  ["M9", 28.760, 93.480],
  ["M9", 71.960, 27.480],
  ["M9", 71.960, 31.480],
  ["M9", 71.960, 35.480],
  ["M9", 71.960, 39.480],
  ["M9", 71.960, 43.480],
  ["M9", 71.960, 77.480],
  ["M9", 71.960, 81.480],
  ["M9", 71.960, 85.480],
  ["M9", 71.960, 89.480],
  ["M9", 71.960, 93.480],
  ["M9", 125.960, 27.480],
  ["M9", 125.960, 31.480],
  ["M9", 125.960, 35.480],
  ["M9", 125.960, 39.480],
  ["M9", 125.960, 43.480],
  ["M9", 125.960, 77.480],
  ["M9", 125.960, 81.480],
  ["M9", 125.960, 85.480],
  ["M9", 125.960, 89.480],
  ["M9", 125.960, 93.480],
  ["M9", 179.960, 27.480],
  ["M9", 179.960, 31.480],
  ["M9", 179.960, 35.480],
  ["M9", 179.960, 39.480],
  ["M9", 179.960, 43.480],
  ["M9", 179.960, 77.480],
  ["M9", 179.960, 81.480],
  ["M9", 179.960, 85.480],
  ["M9", 179.960, 89.480],
  ["M9", 179.960, 93.480],
]

# still in [power], after the feed points that scripts/power_sources.py rewrites: the workload
# run at the APB period that the func mode times, since the bench draws pclk's period by seed,
# with the round trip held at the bound as in the bench's own workload run
workload = "test=workload,round_trip=82 +pclk_ns=10"

# bits 53 to 127 of the resolution word
[[allow]]
what = "unread_input"
names = ["resolution_data[53]", "resolution_data[54]", "resolution_data[55]", "resolution_data[56]", "resolution_data[57]", "resolution_data[58]", "resolution_data[59]", "resolution_data[60]", "resolution_data[61]", "resolution_data[62]", "resolution_data[63]", "resolution_data[64]", "resolution_data[65]", "resolution_data[66]", "resolution_data[67]", "resolution_data[68]", "resolution_data[69]", "resolution_data[70]", "resolution_data[71]", "resolution_data[72]", "resolution_data[73]", "resolution_data[74]", "resolution_data[75]", "resolution_data[76]", "resolution_data[77]", "resolution_data[78]", "resolution_data[79]", "resolution_data[80]", "resolution_data[81]", "resolution_data[82]", "resolution_data[83]", "resolution_data[84]", "resolution_data[85]", "resolution_data[86]", "resolution_data[87]", "resolution_data[88]", "resolution_data[89]", "resolution_data[90]", "resolution_data[91]", "resolution_data[92]", "resolution_data[93]", "resolution_data[94]", "resolution_data[95]", "resolution_data[96]", "resolution_data[97]", "resolution_data[98]", "resolution_data[99]", "resolution_data[100]", "resolution_data[101]", "resolution_data[102]", "resolution_data[103]", "resolution_data[104]", "resolution_data[105]", "resolution_data[106]", "resolution_data[107]", "resolution_data[108]", "resolution_data[109]", "resolution_data[110]", "resolution_data[111]", "resolution_data[112]", "resolution_data[113]", "resolution_data[114]", "resolution_data[115]", "resolution_data[116]", "resolution_data[117]", "resolution_data[118]", "resolution_data[119]", "resolution_data[120]", "resolution_data[121]", "resolution_data[122]", "resolution_data[123]", "resolution_data[124]", "resolution_data[125]", "resolution_data[126]", "resolution_data[127]"]
reason = "reserved bits of the resolution word, which the specification's field layout says are ignored"
