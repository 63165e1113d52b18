# ============================================================================
# func.sdc : functional mode constraints for ldec
# ============================================================================

# Times in ps, capacitances in fF.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1066.6 [get_ports clk]
create_clock -name hclk -period 4000.0 [get_ports hclk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is 0 in functional mode, and sign-off holds it there. The flow reads
# this file with scan_en free and untimed instead, so that the shift paths into
# SI are repaired together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: front-end interfaces (north)
# ----------------------------------------------------------------------------

set at_clk [at_mean_arrival clk]

set fe_inputs  [get_ports {fe_word_valid fe_word_stream* fe_word_last fe_word_data*
                           fe_desc_valid fe_desc_stream* fe_desc_eos fe_desc_count* fe_desc_start*
                           fe_desc_block_type* fe_desc_context_mode* fe_desc_prev1* fe_desc_prev2*
                           fe_table_valid fe_table_stream* fe_table_row* fe_table_data* fe_end_ready}]
set fe_outputs [get_ports {fe_word_ready* fe_desc_ready* fe_table_ready fe_end_valid fe_end_stream* fe_end_bit*}]

set_input_delay  {*}$at_clk -max 400 $fe_inputs
set_input_delay  {*}$at_clk -min 0   $fe_inputs
set_output_delay {*}$at_clk -max 400 $fe_outputs
set_output_delay {*}$at_clk -min 0   $fe_outputs

# ----------------------------------------------------------------------------
# clk: literal port (south)
# ----------------------------------------------------------------------------

set_input_delay  {*}$at_clk -max 430 [get_ports lit_ready]
set_input_delay  {*}$at_clk -min 0   [get_ports lit_ready]
set_output_delay {*}$at_clk -max 430 [get_ports {lit_valid lit_stream* lit_count* lit_last lit_data*}]
set_output_delay {*}$at_clk -min 0   [get_ports {lit_valid lit_stream* lit_count* lit_last lit_data*}]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite slave (west)
# ----------------------------------------------------------------------------

set at_hclk [at_mean_arrival hclk]

# hresetn is released on hclk and sampled by the slave's own registers.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
                            ahb_hmastlock ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set_input_delay  {*}$at_hclk -max 2200 $ahb_inputs
set_input_delay  {*}$at_hclk -min 0    $ahb_inputs
set_output_delay {*}$at_hclk -max 2200 $ahb_outputs
set_output_delay {*}$at_hclk -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 14 shift on clk, chain 15 on hclk.
set clk_chain_in  {}
set clk_chain_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chain_in  "scan_in\[$chain\]"
    lappend clk_chain_out "scan_out\[$chain\]"
}

set_input_delay  {*}$at_clk  -max 500 [get_ports $clk_chain_in]
set_input_delay  {*}$at_clk  -min 0   [get_ports $clk_chain_in]
set_input_delay  {*}$at_hclk -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$at_hclk -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$at_clk  -max 500 [get_ports $clk_chain_out]
set_output_delay {*}$at_clk  -min 0   [get_ports $clk_chain_out]
set_output_delay {*}$at_hclk -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$at_hclk -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous core reset
# ----------------------------------------------------------------------------

# rst_n asserts the core reset synchronizer without a clock, so its paths are
# bounded to one clk period.
set_max_delay 1066.6 -from [get_ports rst_n]

# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Register crossing between hclk and clk
# ----------------------------------------------------------------------------

# The crossing is a four-phase handshake. Each side samples the other's request
# or acknowledge, and the other side's reset, through a two-flop synchronizer.
# Address, write data and read data are held still from before the level that
# qualifies them changes until the other side has seen it. The launching flops
# are named exactly, so that the synchronizers' own flops keep their timing.
# Synthesis names the held registers after the outputs that they drive
# (access_* for the held address and write data, host_rdata for read data).
set cdc_from_hclk [get_cells {u_reg_cdc.request$* u_reg_cdc.access_write$* u_reg_cdc.access_word[*
                              u_reg_cdc.access_wdata[* u_fabric_reset.reset_out$*}]
set cdc_from_clk  [get_cells {u_reg_cdc.acknowledge$* u_reg_cdc.host_rdata[* u_core_reset.reset_out$*}]

# hclk to clk settles within one clk period, well inside the two cycles that
# the synchronized request takes.
set_max_delay 1066.6 -ignore_clock_latency -from $cdc_from_hclk -to [get_clocks clk]

# The hclk side is asynchronous to clk, so these paths have no hold relation.
set_false_path -hold -from $cdc_from_hclk -to [get_clocks clk]

# clk to hclk settles within one hclk period, inside the two cycles that the
# synchronized acknowledge takes.
set_max_delay 4000.0 -ignore_clock_latency -from $cdc_from_clk -to [get_clocks hclk]

# The clk side is asynchronous to hclk, so these paths have no hold relation.
set_false_path -hold -from $cdc_from_clk -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# SRAM write data
# ----------------------------------------------------------------------------

# Each pair's write-data register loads at the edge that sets the pair's write
# strobes, and the SRAM samples wd_in one edge later, at an edge where that
# register cannot load: the table port takes a row at most every second cycle.
# The data that a write's capture edge launches therefore never exists, and
# the hold check on wd_in is void. Setup keeps its check. The ordering is
# proven by k-induction on ldec_table_write (tests/formal/, run by
# scripts/prove_write_hold.sh), which refuses a port that takes a row in every
# cycle (tests/cases/table_write_every_cycle.patch).
set_false_path -hold -to [get_pins {*u_macro/wd_in*}]
