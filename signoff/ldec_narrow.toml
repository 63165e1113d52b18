# ============================================================================
# ldec_narrow.toml : sign-off configuration of the narrowed outline
# ============================================================================

include = "signoff/ldec.limits.toml"
# Time-outs doubled as for ldec (the registers run takes about 26 minutes on a
# final netlist).
patience = 2
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/orfs/results/asap7/ldec_narrow/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/ldec_narrow/base/6_final.odb"
gds   = "build/orfs/results/asap7/ldec_narrow/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# rst_n asserts the core reset synchronizer without a clock and is released
# through its two flops on clk.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.reset_out"]
modes  = ["func"]
reason = "core reset pin into its own reset synchronizer, asserted asynchronously and released on clk"

# Each reset synchronizer's output enters the other domain through a
# two-flop synchronizer of its own, so both halves of the register crossing
# are reset by either reset pin.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.reset_out", "u_fabric_reset.reset_out"]
modes  = ["func"]
reason = "core reset into the hclk side and fabric reset into the clk side of the register crossing, each through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request", "u_reg_cdc.acknowledge"]
reason = "four-phase request level into clk and acknowledge level into hclk, each through two flops"

# The held address and write data load only while request and acknowledge
# are both low, and the clk side reads them only once the synchronized
# request has risen.
[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.access_write", "u_reg_cdc.access_word", "u_reg_cdc.access_wdata"]
to     = ["u_regs.access_rdata", "u_regs.counter_clear", "u_regs.scratch", "u_regs.stream_enable"]
reason = "held access of the register crossing, still from before the request rises until the acknowledge is seen"

# The held read data load before the acknowledge rises, and the hclk side
# reads them only once the synchronized acknowledge has risen.
[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.host_rdata"]
to     = ["u_ahb.ahb_hrdata"]
reason = "held read data of the register crossing, still from before the acknowledge rises until the request falls"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# The slave accepts every burst, protection and lock attribute, and treats
# SEQ as NONSEQ, so these AHB-Lite inputs drive nothing.
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "burst type, protection and lock change no response of the slave, and htrans[0] only tells SEQ from NONSEQ"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# hresetn is released on hclk and sampled by the AHB-Lite slave.
[[timing.port]]
name     = ["hresetn"]
modes    = ["func"]
input_ns = [0.0, 2.2]

# The chain ends in functional mode, where scan_en holds them idle.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The tester's budget in shift mode, on every port.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Against the full-size outline
# ----------------------------------------------------------------------------

# The narrowed outline is laid out from the frozen netlist of ldec, with the
# scan chains in ldec's order, and keeps its pin order.
[frozen]
start  = "build/orfs/results/asap7/ldec/base/6_final.odb"
keep   = ["logic", "pin_order"]
reason = "the narrowed revision ships the same netlist and pin order as ldec"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Narrowed outline: 536.868 x 98.82 um, 350 of ldec's 385 rows, sized for 55%
# starting utilization
[[goal]]
figure = "die_area_um2"
max    = 53060

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The sustained workload run gives the activity. Feed points are written by
# scripts/power_sources.tcl.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 28.960, 25.000],
    ["M9", 18.160, 25.000],
    ["M9", 82.960, 25.000],
    ["M9", 72.160, 25.000],
    ["M9", 126.160, 25.000],
    ["M9", 180.160, 25.000],
    ["M9", 169.360, 25.000],
    ["M9", 223.360, 25.000],
    ["M9", 277.360, 25.000],
    ["M9", 331.360, 25.000],
    ["M9", 320.560, 25.000],
    ["M9", 374.560, 25.000],
    ["M9", 428.560, 25.000],
    ["M9", 417.760, 25.000],
    ["M9", 482.560, 25.000],
    ["M9", 471.760, 25.000],
    ["M9", 525.760, 25.000],
    ["M9", 28.960, 75.000],
    ["M9", 18.160, 75.000],
    ["M9", 82.960, 75.000],
    ["M9", 72.160, 75.000],
    ["M9", 126.160, 75.000],
    ["M9", 180.160, 75.000],
    ["M9", 169.360, 75.000],
    ["M9", 223.360, 75.000],
    ["M9", 277.360, 75.000],
    ["M9", 331.360, 75.000],
    ["M9", 320.560, 75.000],
    ["M9", 374.560, 75.000],
    ["M9", 428.560, 75.000],
    ["M9", 417.760, 75.000],
    ["M9", 482.560, 75.000],
    ["M9", 471.760, 75.000],
    ["M9", 525.760, 75.000],
]
sources.VSS = [
    ["M9", 25.760, 50.000],
    ["M9", 79.760, 50.000],
    ["M9", 68.960, 50.000],
    ["M9", 122.960, 50.000],
    ["M9", 176.960, 50.000],
    ["M9", 230.960, 50.000],
    ["M9", 220.160, 50.000],
    ["M9", 274.160, 50.000],
    ["M9", 328.160, 50.000],
    ["M9", 317.360, 50.000],
    ["M9", 382.160, 50.000],
    ["M9", 371.360, 50.000],
    ["M9", 425.360, 50.000],
    ["M9", 479.360, 50.000],
    ["M9", 468.560, 50.000],
    ["M9", 522.560, 50.000],
    ["M9", 25.760, 96.669],
    ["M9", 79.760, 96.669],
    ["M9", 68.960, 96.669],
    ["M9", 122.960, 96.669],
    ["M9", 176.960, 96.669],
    ["M9", 230.960, 96.669],
    ["M9", 220.160, 96.669],
    ["M9", 274.160, 96.669],
    ["M9", 328.160, 96.669],
    ["M9", 317.360, 96.669],
    ["M9", 382.160, 96.669],
    ["M9", 371.360, 96.669],
    ["M9", 425.360, 96.669],
    ["M9", 479.360, 96.669],
    ["M9", 468.560, 96.669],
    ["M9", 522.560, 96.669],
]
# End of feed points
