include = "signoff/pfu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pfu/base/1_2_yosys.v"
def = "build/flow/results/asap7/pfu/base/6_final.def"
gds = "build/flow/results/asap7/pfu/base/6_final.gds"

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
reason = "asynchronous core reset, asserted at once and released through its own two-flop synchronizer"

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
reason = "loaded into the core holding register before the acknowledge rises, and held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "synchronized core reset, seen by the APB side so that it answers core register accesses with an error"
