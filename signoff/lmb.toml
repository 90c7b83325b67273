# ============================================================================
# lmb.toml : sign-off configuration of the lmb block
# ============================================================================

include = "signoff/lmb.limits.toml"
design  = "design.json"

[files]
synth = "build/lmb/synth.v"
odb   = "build/lmb/final.odb"
gds   = "build/lmb/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lmb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmb_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan, added after placement
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# ----------------------------------------------------------------------------
# Register port bits that the interface defines as fixed or ignored
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp", "axi_rdata[17]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[23]",
          "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "Leafhopper-LMB interface, sections 1.5 and 5: a response is OKAY (0) or SLVERR (2), so bit 0 is always 0, and no read fails; reserved bits read 0, and these read-data bits are reserved in every register"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[13]", "axi_wdata[14]",
          "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
          "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
          "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]",
          "axi_wstrb[3]"]
reason = "Leafhopper-LMB interface, sections 1.5 and 5: the low two address bits are ignored; no register has a writable bit above bit 12, so those data bits and the strobes of bytes 2 and 3 select nothing"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "dfi_rst_n", "cfg_rst_n"]
to     = ["u_core_reset_sync.u_sync.stage1", "u_dfi_reset_sync.u_sync.stage1", "u_cfg_reset_sync.u_sync.stage1"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_path.fetch_toggle_q", "u_cmd_path.burst_done_toggle_q", "u_cmd_path.issue_gray_q",
          "u_cmd_path.write_gray_q",
          "u_read_align.write_gray_q", "u_write_fifo0.write_gray_q", "u_write_fifo1.write_gray_q",
          "u_regs.dfi_read_ack_q", "u_regs.dfi_read_req_q", "u_regs.dfi_write_ack_q", "u_regs.dfi_write_req_q",
          "u_reset_bridge.core_ack_q", "u_reset_bridge.core_req_q", "u_reset_bridge.dfi_ack_q", "u_reset_bridge.dfi_req_q",
          "u_reset_bridge.dfi_hold_q", "u_reset_bridge.core_hold_q",
          "u_dfi_reset_sync.rst"]
reason = "cyclic Gray pointers, request and burst end toggles and handshake levels (the hold levels among them, which keep the other side flushed for a whole reset of one domain), each into an lmb_sync; the dfi reset state into the register domain"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out shows the last flop of its chain, which may sit in the dfi_clk tree; in the functional mode the port carries no function and keeps only the core_clk budget that the functional constraints give it; shift mode times every chain on scan_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_path.fifo_entry", "u_write_fifo0.g_entry[*].entry_q", "u_write_fifo1.g_entry[*].entry_q",
          "u_cmd_path.fetch_hold_slot_q", "u_regs.file_dfi_q", "u_regs.dfi_clear_q", "u_regs.dfi_snapshot_q",
          "u_read_align.base_row_q", "u_read_align.base_row_next_q", "u_read_align.base_phase_q"]
reason = "FIFO words and held values, read only once the synchronized Gray pointer, toggle, acknowledge or settled flush says they are stable"
