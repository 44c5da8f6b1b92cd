# ============================================================================
# natoma_bdm.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/natoma_bdm.limits.toml"
design  = "design.json"
patience = 4

# clk_cfg is divided from the clk_core source and edge-aligned, so their paths are timed
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/natoma_bdm/synth.v"
odb   = "build/natoma_bdm/final.odb"
gds   = "build/natoma_bdm/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/natoma_bdm_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/natoma_bdm_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port drivers, loads and test budgets
# ----------------------------------------------------------------------------

# Test ports are quiet in func mode and held at half the clk_core period.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

# In scan_shift every port is timed on scan_clk with a quarter of its period.
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock trees"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Ports the design does not use
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
          "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]"]
reason = "registers are word-aligned and at most 10 bits wide, and input beats leave tdata[30:28] unused"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY or SLVERR, whose low bit is 0"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.read_bin[4]_reg", "u_out_fifo.read_gray[*]_reg", "u_out_fifo.write_bin[4]_reg", "u_out_fifo.write_gray[*]_reg"]
reason = "Gray-coded pointers of the output FIFO, two stages each way; the top bit of each binary pointer equals its Gray bit and is shared"

[[crossing]]
scheme = "qualified"
from   = ["u_out_fifo.entries[*][*]_reg"]
to     = ["u_axis_out.m_axis_tdata[*]_reg", "u_axis_out.m_axis_tlast_reg", "u_axis_out.m_axis_tuser[*]_reg"]
reason = "FIFO words are read only after the synchronised write pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rsync_core.stage1_q_reg", "u_rsync_core_fec.stage1_q_reg"]
modes  = ["func"]
reason = "asynchronous pin, sampled by two stages in each domain that the core reset clears"

[[crossing]]
scheme = "reset"
from   = ["rst_fec_n"]
to     = ["u_rsync_fec.stage1_q_reg", "u_rsync_fec_core.stage1_q_reg"]
modes  = ["func"]
reason = "asynchronous pin, sampled by two stages in the decoder and core domains"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_rsync_cfg.stage1_q_reg"]
modes  = ["func"]
reason = "asynchronous pin, sampled by two stages in the register domain"

# ----------------------------------------------------------------------------
# Registers that synthesis merged
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["u_trellis.offset_i[*]", "u_trellis.offset_q[*]"]
reason    = "bits 12 to 23 of both rotator offsets are constant and offset_q[0,2,...,10] are the inverses of offset_i's (all 4,096 sign patterns), so synthesis removes or shares those registers"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as a release run does above 10,000 cells.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
