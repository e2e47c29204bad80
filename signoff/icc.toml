include = "signoff/icc.limits.toml"
design = "design.json"

[files]
synth = "build/icc/1_synth.v"
odb = "build/icc/8_final.odb"
gds = "build/icc/8_final.gds"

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
model = ["rtl/models/fakeram_256x128.sv"]

# llr_valid left out of the port reset must show as an unknown control output
[[fault]]
name = "llr_valid_unreset"
patch = "tests/cases/llr_valid_unreset.patch"
command = "make four-state"
says = "FOUR STATE FAIL llr_valid"

# A chip enable held at 1 must show as macro reads during scan shift
[[fault]]
name = "macro_enable_stuck"
patch = "tests/cases/macro_enable_stuck.patch"
command = "make macro-activity"
says = "macro activity, scan shift"

# A history bank that reads in every cycle must show in the macro counts
[[fault]]
name = "history_read_stuck"
patch = "tests/cases/history_read_stuck.patch"
command = "make macro-activity"
says = "macro activity, workload: history macro of context 0 bank 2"

# Clock gates that pass every edge must show as macro edges without an access
[[fault]]
name = "clock_gate_open"
patch = "tests/cases/clock_gate_open.patch"
command = "make macro-activity"
says = "macro activity, workload: history macro of context 0 bank 0"

# A chain that skips one flop must fail the scan flush on the stitched netlist
[[fault]]
name = "scan_flop_skipped"
build = "ICC_FAULT_OUTPUT=build/icc/4_2_scan.v openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb tests/cases/skip_scan_flop.tcl"
command = "SCAN_FLUSH_BUILD=build/faults/scan_flush ICC_THREADS=4 tests/scan_flush.sh build/icc/4_2_scan.v build/icc/reports/scan_chains.txt"
says = "SCAN FLUSH FAIL chain 0"
needs = ["build/icc/4_2_scan.odb", "build/icc/4_2_scan.v", "build/icc/reports/scan_chains.txt"]

# A macro turned by 90 degrees must fail the project's floorplan check
[[fault]]
name = "macro_turned"
build = "ICC_FAULT_OUTPUT=build/icc/4_2_scan.odb openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb tests/cases/rotate_macro.tcl"
command = "openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb flow/check_floorplan.tcl"
says = "FLOORPLAN FAIL: macro"
needs = ["build/icc/4_2_scan.odb"]

# A spare cluster removed or moved off its site must fail the spare-cell pattern
[[fault]]
name = "spare_cluster_removed"
build = "ICC_FAULT_OUTPUT=build/icc/4_2_scan.odb openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb tests/cases/remove_spare_cluster.tcl"
command = "openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb flow/check_floorplan.tcl"
says = "FLOORPLAN FAIL: spare cluster 0 lacks 17 of its 17 cells"
needs = ["build/icc/4_2_scan.odb"]

[[fault]]
name = "spare_cluster_moved"
build = "ICC_FAULT_OUTPUT=build/icc/4_2_scan.odb openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb tests/cases/move_spare_cluster.tcl"
command = "openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb flow/check_floorplan.tcl"
says = "FLOORPLAN FAIL: spare cluster 0 (channel) is centred at"
needs = ["build/icc/4_2_scan.odb"]

# The east strip's clusters removed from the legal placement must leave the output queue out of reach
[[fault]]
name = "spare_region_bare"
build = "ICC_FAULT_OUTPUT=build/icc/4_place.odb openroad -exit -no_init -threads 4 -db build/icc/4_place.odb tests/cases/bare_spare_region.tcl"
command = "openroad -exit -no_init -threads 4 -db build/icc/4_place.odb flow/check_floorplan.tcl"
says = "registers lie more than 24.0 um from a cluster"
needs = ["build/icc/4_place.odb"]

# One flop moved from a shortest chain to a longest one must fail the chain balance
[[fault]]
name = "chain_unbalanced"
build = "ICC_FAULT_OUTPUT=build/icc/4_2_scan.odb openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb tests/cases/unbalance_chains.tcl"
command = "openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb flow/check_floorplan.tcl"
says = "FLOORPLAN FAIL: scan chains differ"
needs = ["build/icc/4_2_scan.odb"]

# A read-stream pin on the south edge must fail the pin sides
[[fault]]
name = "pin_wrong_edge"
build = "ICC_FAULT_OUTPUT=build/icc/4_2_scan.odb openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb tests/cases/move_pin_south.tcl"
command = "openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb flow/check_floorplan.tcl"
says = "FLOORPLAN FAIL: pin rs0_data[0] is on the south edge"
needs = ["build/icc/4_2_scan.odb"]

# A port register clocked through eight extra buffers must fail the port clock window
[[fault]]
name = "port_clock_late"
build = "ICC_FAULT_OUTPUT=build/icc/5_cts.odb openroad -exit -no_init -threads 4 -db build/icc/5_cts.odb tests/cases/delay_port_clock.tcl"
command = "ICC_CLOCK_ODB=build/icc/5_cts.odb ICC_BUILD=build/faults ICC_SDC=constraints/icc_flow.sdc KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 openroad -exit -no_init -threads 4 flow/report_clocks.tcl"
says = "port register arrivals lie outside the window"
needs = ["build/icc/5_cts.odb"]

# 30% of the cells on SLVT masters must fail the 28% ceiling
[[fault]]
name = "slvt_over_limit"
build = "ICC_FAULT_OUTPUT=build/icc/4_2_scan.odb openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb tests/cases/slvt_swap.tcl"
command = "openroad -exit -no_init -threads 4 -db build/icc/4_2_scan.odb flow/check_floorplan.tcl"
says = "FLOORPLAN FAIL: SLVT"
needs = ["build/icc/4_2_scan.odb"]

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
