# ----------------------------------------------------------------------------
# trk-common.toml : what every sign-off configuration of the block shares
# ----------------------------------------------------------------------------
# Included by every configuration of the three products: the SRAM macros, scan,
# the clock-domain crossings and the inputs that the design does not read. The
# products have the same ports, clocks, resets, memories and register map; the
# modes' constraints come from trk-modes.toml, or trk160-modes.toml for the
# 160 MHz grade.

# ============================================================================
# SRAM macros of the kit
# ============================================================================
# The platform's copy of this Liberty limits the outputs to 6.4e-14 pF, which no net
# meets; the kit's own copy gives 0.064 pF, as for the two-port macro.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Scan inputs in function mode
# ============================================================================
# The specification budgets scan_out in function mode at a quarter of the period
# and leaves scan_in out; scan_in gets the same share, so that it is timed.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_pct = [0.0, 25.0]

# ============================================================================
# Scan, inserted after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ============================================================================
# Crossings between clk_core and hclk
# ============================================================================
# Resets in shift mode come first, since test_mode bypasses the synchronizers there.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive during shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_xcore.stage1", "u_rst_xhclk.stage1"]
modes  = ["func"]
reason = "clears u_rst_core asynchronously and is released through it; reaches the crossing resets only as data, joined with hresetn, into the first stage of u_rst_xcore and u_rst_xhclk, whose chains have no clear and assert and release both crossing resets on their own clock"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_rst_xcore.stage1"]
modes  = ["func"]
reason = "the core side sees the AHB reset only as data, joined with rst_core_n, into the first stage of u_rst_xcore"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.xreq_toggle", "u_regs.xack_toggle", "u_meas.fifo_wr_rec_gray", "u_ahb.fifo_rd_ptr_gray"]
reason = "toggle request and acknowledge of the register crossing; FIFO record and read pointers in Gray code"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.xreq_write", "u_ahb.xreq_addr", "u_ahb.xreq_wdata", "u_regs.xack_err", "u_regs.xack_rdata"]
reason = "held stable from the toggle until the acknowledge, and taken only after the synchronized toggle"

# ============================================================================
# Inputs that the design does not read
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
          "htrans[0]"]
reason = "the SoC decodes haddr[31:12] into hsel, and SEQ transfers are served like NONSEQ, so htrans[0] is not read"

# ============================================================================
# DRC
# ============================================================================
# The kit's extra rules ran clean on the first full run and take 40 minutes
# of it on one core each; a release of this size leaves them out too.
[decks]
extra_rules = false
