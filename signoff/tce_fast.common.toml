# Modes, RAMs, crossings, scan and unread inputs of the 1.6335 GHz grade. Only the modes differ
# from release 1.0's: their constraints set the grade's period and bound the held STATUS data and
# the other crossings at one core period of the grade.

# Modes
[[mode]]
name = "func"
sdc = ["grade/fast/tce_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/fast/tce_fast_shift.sdc"]

# RAMs of the kit, with the project's models: the kit's models have other pins
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in scan shift scan_mode routes both reset ports past their synchronizers, and the tester drives them between shifts"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "core reset port, asynchronous; two flops on clk take assertion and release, and two on apb_pclk, which no reset clears, tell the APB side that the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["apb_presetn"]
reason = "APB reset port, asynchronous; two flops on apb_pclk take assertion and release"

# Settings copy handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_req*"]
reason = "copy request, a level of the four-phase settings handshake, into apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_grant*"]
reason = "copy grant, the answering level of the settings handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.pending_apb*"]
reason = "apply pending level, which lets the core ask for a copy between frames"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot*"]
reason = "settings snapshot, loaded before copy_grant rises and held until the core lowers copy_req; the core loads it through a clock gate enabled by the synchronized grant"

# STATUS handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_req*"]
reason = "STATUS request, a level of the four-phase STATUS handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_ack*"]
reason = "STATUS acknowledge, the answering level, into apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_armed*"]
reason = "the core's readiness to answer the STATUS handshake, low from a core reset of any length until the core has seen the request low; two flops on apb_pclk, which no reset clears, complete the APB side's view of the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_clear*"]
reason = "write-one-to-clear mask, held while the request is high; the core takes it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_data*"]
reason = "STATUS value, loaded as the acknowledge rises and held until the next request; the APB side takes it on the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched by location after the first global placement, so the synthesized netlist has neither; scan_en is held low as the SoC holds it in functional use, where every scan flop loads D and each clock gate follows its enable"

# Inputs the register map leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are word-aligned, so the byte address bits 1:0 are ignored, and no register field lies above bit 21"
