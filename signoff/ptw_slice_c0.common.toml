# ============================================================================
# ptw_slice_c0.common.toml  Slice sign-off settings of C0 and C1
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ptw_slice_c0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptw_slice_c0.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port faces the top's column. Of each 1,176 ps cycle the top's
# side takes 706 ps (60%) and the slice 470 ps (40%), because the top's side
# holds the MST dispatch and the back end's pick ahead of its port flops.
# Each input group also carries the earliest arrival that the top
# guarantees, which is the most that its minimum input delay may be.
[[timing.port]]
name      = ["req_valid", "req_tag*", "req_vpn*", "req_asid*", "req_root*", "req_access*", "req_nocache"]
modes     = ["func"]
input_ns  = [0.035, 0.706]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["pte_req_ready", "pte_rsp_*", "pte_done_ready"]
modes     = ["func"]
input_ns  = [0.040, 0.706]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["inv_valid", "inv_kind*", "inv_asid*", "inv_vpn*", "rst_n"]
modes     = ["func"]
input_ns  = [0.060, 0.706]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.020, 0.706]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# Scan shift keeps the top's tester budget of 40% of the 10 ns cycle, and
# the inputs keep the top's guaranteed earliest arrival
[[timing.port]]
name      = ["req_valid", "req_tag*", "req_vpn*", "req_asid*", "req_root*", "req_access*", "req_nocache"]
modes     = ["shift"]
input_ns  = [0.035, 4.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["pte_req_ready", "pte_rsp_*", "pte_done_ready"]
modes     = ["shift"]
input_ns  = [0.040, 4.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["inv_valid", "inv_kind*", "inv_asid*", "inv_vpn*", "rst_n"]
modes     = ["shift"]
input_ns  = [0.060, 4.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.020, 4.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["inv_vpn[0]", "inv_vpn[1]", "inv_vpn[2]", "inv_vpn[3]", "inv_vpn[4]", "inv_vpn[5]",
          "inv_vpn[6]", "inv_vpn[7]", "inv_vpn[8]", "inv_vpn[9]", "inv_vpn[10]"]
reason = "an invalidation matches on VPN[35:11] only, because VPN[10:9] select the slice and VPN[8:0] index the leaf table, which the slice does not cache"

[[allow]]
what   = "unread_input"
names  = ["pte_rsp_data[3]", "pte_rsp_data[4]", "pte_rsp_data[5]", "pte_rsp_data[6]",
          "pte_rsp_data[7]", "pte_rsp_data[8]", "pte_rsp_data[10]", "pte_rsp_data[11]",
          "pte_rsp_data[52]", "pte_rsp_data[53]", "pte_rsp_data[54]", "pte_rsp_data[55]",
          "pte_rsp_data[56]", "pte_rsp_data[57]", "pte_rsp_data[58]", "pte_rsp_data[59]",
          "pte_rsp_data[60]", "pte_rsp_data[61]", "pte_rsp_data[62]"]
reason = "a walker keeps only P, W, U, SH, XD and the PPN of a non-leaf entry. A and D are set on leaves alone, by the top, which also flags a PS leaf on pte_rsp_done, so the other bits are ignored as the PTE layout allows"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# No sources are given. The top's M7 straps, 10.8 um apart, land on every M6
# strap of the slice, so its M6 pins are the feed, and the drop above them
# falls in the top's own share.
