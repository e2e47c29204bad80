include = "signoff/icc.limits.toml"
design = "eco/a1/design.json"

# "-D netlists=icc" puts the base's netlists under this revision's bench, which must fail there.
[vars]
netlists = "a1"

[files]
synth = "build/$netlists/1_synth.v"
odb = "build/$netlists/8_final.odb"
gds = "build/$netlists/8_final.gds"

# A1 is A0's release 1.1 layout with the symmetric LLR range made in metal alone on spare cells
# (flow/metal_eco.mk). Cells, places, fill and the base layers must stay A0's final ones.
[frozen]
start = "build/icc/8_final.odb"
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
model = ["build/a1/src/rtl/models/fakeram_256x128.sv"]

# A change file that also resizes a spare must fail the change stage's cell check
[[fault]]
name = "change_resizes_spare"
patch = "tests/cases/change_resizes_spare.patch"
command = "ICC_BUILD=build/faults/spare ICC_THREADS=4 ICC_SPARE_CHECK_ONLY=1 ICC_SPARE_INPUT=build/icc/8_final.odb ICC_SPARE_CHANGE=eco/symmetric_llr.tcl KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 openroad -exit -no_init -threads 4 flow/spare_eco.tcl"
says = "spare eco: the change moved or resized spare_00_inv_0"
needs = ["build/icc/8_final.odb"]

# A lane's bit 0 that reaches more than its queue entries must stop the change
[[fault]]
name = "root_extra_load"
build = "ICC_FAULT_OUTPUT=build/icc/8_final.odb openroad -exit -no_init -threads 4 -db build/icc/8_final.odb tests/cases/root_extra_load.tcl"
command = "ICC_BUILD=build/faults/spare ICC_THREADS=4 ICC_SPARE_CHECK_ONLY=1 ICC_SPARE_INPUT=build/icc/8_final.odb ICC_SPARE_CHANGE=eco/symmetric_llr.tcl KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 openroad -exit -no_init -threads 4 flow/spare_eco.tcl"
says = "symmetric llr: lane 0 bit 0's root _048949_ also feeds spare_00_inv_0"
needs = ["build/icc/8_final.odb"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after synthesis and the eight chains are stitched after global placement, so scan_in is read and scan_out is driven only in the layout. scan_en is 0 in functional use."

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "Lockup latch between the pclk flops at the head of one scan chain and its clk flops. It is transparent while pclk is low, so it holds the shifted bit through the next rising edge against skew between the two tester clocks."

[[allow]]
what = "unread_input"
names = ["rs0_data[80]", "rs0_data[81]", "rs0_data[82]", "rs0_data[83]", "rs0_data[84]", "rs0_data[85]", "rs0_data[86]", "rs0_data[87]", "rs0_data[88]", "rs0_data[89]", "rs0_data[90]", "rs0_data[91]", "rs0_data[92]", "rs0_data[93]", "rs0_data[94]", "rs0_data[95]", "rs0_data[96]", "rs0_data[97]", "rs0_data[98]", "rs0_data[99]", "rs0_data[100]", "rs0_data[101]", "rs0_data[102]", "rs0_data[103]", "rs0_data[104]", "rs0_data[105]", "rs0_data[106]", "rs0_data[107]", "rs0_data[108]", "rs0_data[109]", "rs0_data[110]", "rs0_data[111]", "rs0_data[112]", "rs0_data[113]", "rs0_data[114]", "rs0_data[115]", "rs0_data[116]", "rs0_data[117]", "rs0_data[118]", "rs0_data[119]", "rs0_data[120]", "rs0_data[121]", "rs0_data[122]", "rs0_data[123]", "rs0_data[124]", "rs0_data[125]", "rs0_data[126]", "rs0_data[127]", "rs1_data[80]", "rs1_data[81]", "rs1_data[82]", "rs1_data[83]", "rs1_data[84]", "rs1_data[85]", "rs1_data[86]", "rs1_data[87]", "rs1_data[88]", "rs1_data[89]", "rs1_data[90]", "rs1_data[91]", "rs1_data[92]", "rs1_data[93]", "rs1_data[94]", "rs1_data[95]", "rs1_data[96]", "rs1_data[97]", "rs1_data[98]", "rs1_data[99]", "rs1_data[100]", "rs1_data[101]", "rs1_data[102]", "rs1_data[103]", "rs1_data[104]", "rs1_data[105]", "rs1_data[106]", "rs1_data[107]", "rs1_data[108]", "rs1_data[109]", "rs1_data[110]", "rs1_data[111]", "rs1_data[112]", "rs1_data[113]", "rs1_data[114]", "rs1_data[115]", "rs1_data[116]", "rs1_data[117]", "rs1_data[118]", "rs1_data[119]", "rs1_data[120]", "rs1_data[121]", "rs1_data[122]", "rs1_data[123]", "rs1_data[124]", "rs1_data[125]", "rs1_data[126]", "rs1_data[127]"]
reason = "Reserved beat bits. A0 leaves them unread; B0 reads the state below each cell from them."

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
