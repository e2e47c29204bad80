include = "signoff/icc.limits.toml"
design = "eco/b1/design.json"

# "-D netlists=b0" puts the base's netlists under this revision's bench, which must fail there.
[vars]
netlists = "b1"

[files]
synth = "build/$netlists/1_synth.v"
odb = "build/$netlists/8_final.odb"
gds = "build/$netlists/8_final.gds"

# B1 is B0's release 1.1 layout with the symmetric LLR range made in metal alone on spare cells
# (flow/metal_eco.mk). Cells, places, fill and the base layers must stay B0's final ones.
[frozen]
start = "build/b0/8_final.odb"
keep = ["base_layers", "outline", "pins", "pin_order"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "The change may use M1 to M7 and V1 to V6: the router reaches the spare cells' pins on M1 through V1 and routes signals on M2 to M7, as the first route did (flow/route.tcl). The layers listed, which hold only the power mesh, must stay as the base was taped out."

[[mode]]
name = "func"
sdc = ["constraints/icc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icc_shift.sdc"]

# The chip's grid feeds each rail's M9 straps at points 54 um apart, with the two rails offset by
# half that, so the drop is read from feed points and not from the whole length of every strap.
[power]
mode = "func"
sources.VDD = [["M9", 9.18, 27.0], ["M9", 9.18, 81.0], ["M9", 9.18, 135.0], ["M9", 63.18, 27.0], ["M9", 63.18, 81.0], ["M9", 63.18, 135.0], ["M9", 117.18, 27.0], ["M9", 117.18, 81.0], ["M9", 117.18, 135.0], ["M9", 171.18, 27.0], ["M9", 171.18, 81.0], ["M9", 171.18, 135.0], ["M9", 225.18, 27.0], ["M9", 225.18, 81.0]]
sources.VSS = [["M9", 36.18, 27.0], ["M9", 36.18, 81.0], ["M9", 36.18, 135.0], ["M9", 90.18, 27.0], ["M9", 90.18, 81.0], ["M9", 90.18, 135.0], ["M9", 144.18, 27.0], ["M9", 144.18, 81.0], ["M9", 144.18, 135.0], ["M9", 198.18, 27.0], ["M9", 198.18, 81.0], ["M9", 252.18, 27.0], ["M9", 252.18, 81.0]]

[[macro]]
name = "fakeram_256x128"
model = ["build/b1/src/rtl/models/fakeram_256x128.sv"]

# The specification's estimate is about 54,000 cells for B0. The figure is recorded, and utilization, which
# sign-off counts differently, is held to B0's target by the project's floorplan check.
[[goal]]
figure = "logic_cells"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after synthesis and the eight chains are stitched after global placement, so scan_in is read and scan_out is driven only in the layout. scan_en is 0 in functional use."

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "Lockup latch between the pclk flops at the head of one scan chain and its clk flops. It is transparent while pclk is low, so it holds the shifted bit through the next rising edge against skew between the two tester clocks."

[[crossing]]
scheme = "synchroniser"
from = ["req_toggle", "ack_toggle"]
modes = ["func"]
reason = "Request and acknowledge toggles of the APB handshake, each through a two-flop icc_sync in the other domain."

[[crossing]]
scheme = "reset"
from = ["presetn_held"]
modes = ["func"]
reason = "The presetn port register, followed by the core half of the bridge through its own two-flop icc_sync."

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata"]
to = ["access_write", "access_addr", "access_wdata"]
modes = ["func"]
reason = "Captured with the APB transfer and held until the acknowledge returns. The core half loads them only when the synchronized request toggle differs from its acknowledge."

[[crossing]]
scheme = "qualified"
from = ["ack_error", "ack_rdata"]
to = ["apb_pslverr", "apb_prdata"]
modes = ["func"]
reason = "Written before the acknowledge toggles and held until the next request. The APB half takes them only in the cycle in which the synchronized acknowledge completes the transfer."
