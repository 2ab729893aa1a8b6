# ============================================================================
# korat_ptw_c0.common.toml  Top sign-off settings of C0 and C1
# ============================================================================

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/korat_ptw_c0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/korat_ptw_c0.shift.sdc"]

# ============================================================================
# Ports outside the specification's budgets
# ============================================================================
# The scan ports idle in the functional mode and keep the shootdown link's
# budget there, since they share its west edge.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clocks and the asynchronous resets, which carry no budget of their own
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an access starts when psel is seen and ends with pready, and the master holds psel and the transfer fields until then, so the access phase adds nothing"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
          "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 1 (CTRL bit 0 and the STATUS bit 1 clear)"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge", "u_regs.request"]
reason = "four-phase APB handshake, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_preset_sync.rst_n_out", "u_preset_sync.stage1"]
reason = "the APB reset pin is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_inv_seq.u_ready_reset.rst_n_out", "u_inv_seq.u_ready_reset.stage1", "u_port*.u_ready_reset.rst_n_out",
          "u_port*.u_ready_reset.stage*", "u_rst_sync.rst_n_out", "u_rst_sync.stage1"]
reason = "the clk reset pin is asserted asynchronously and released through the block's synchronizer and the ready-gate synchronizers of the ports and the shootdown link"

[[crossing]]
scheme = "reset"
from   = ["u_preset_sync.rst_n_out", "u_rst_sync.rst_n_out"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer, which clears that side of the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_hold"]
to     = ["u_regs.l2_error", "u_regs.llb_enable", "u_regs.response_hold"]
reason = "address, write flag and write data are held in pclk flops while the synchronized request is up, and the clk side reads them only then"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_hold"]
to     = ["u_regs.apb_prdata", "u_regs.apb_pslverr"]
reason = "read data and error are held in clk flops while the synchronized acknowledge is up, and the pclk side takes them only then"
