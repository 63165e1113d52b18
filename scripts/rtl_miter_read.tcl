# ============================================================================
# rtl_miter_read.tcl : RTL and netlist as flat gates for the miter
# ============================================================================

yosys -import

set root    $::env(MITER_ROOT)
set netlist $::env(MITER_NETLIST)
set out     $::env(MITER_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_lib $lib_dir/fakeram_256x128.lib

# Flops become $_DFFSR_PPP_ on both sides: enables, synchronous resets and
# clock polarity move into the logic in front of D, S, R and C.
proc write_side { name } {
  global out
  yosys flatten -noscopeinfo
  yosys opt_clean
  yosys techmap
  yosys opt_clean
  yosys dfflegalize -cell {$_DFFSR_PPP_} x
  yosys opt_clean
  yosys rename -hide {t:$_DFFSR_PPP_}
  yosys rename -enumerate -pattern ff% {t:$_DFFSR_PPP_}
  yosys rename ldec $name
  yosys tee -q -o $out/${name}_cells.txt stat
  yosys write_rtlil $out/$name.il

  # Only flops, macros, clock gates and the names on their pins are needed
  # for pairing.
  yosys setattr -set keep 1 {t:$_DFFSR_PPP_} t:fakeram_* t:ICGx*
  yosys select -set gates {t:$_*} {t:$_DFFSR_PPP_} %d
  yosys delete @gates
  yosys opt_clean
  yosys write_json $out/$name.json
  yosys design -reset
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

read_liberty -lib $sram_lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set sources {}
foreach file [exec jq -r {.files[]} $root/design.json] {
  lappend sources $root/$file
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top ldec {*}$sources
hierarchy -check -top ldec
yosys proc
yosys flatten -noscopeinfo

# State machines are extracted and recoded after the same passes as in
# synthesis, so that their state registers pair by name and their logic for
# unused state codes is the same. The proof still covers the next state.
opt_expr
opt_clean
opt -nodffe -nosdff
fsm

# Memories are treated as synthesis treats them: registers next to a read
# port merge into it, and a memory whose ports all cover every word becomes
# one wide word. The map then gives one register per word.
# With MITER_RTL_WORDS=1 each word keeps its own registers and the RTL's two
# indices (remaining[3][18]), as a plain memory_map names them; the pairing
# then gives the RTL's name of each netlist register (scripts/register_names.sh).
if { [info exists ::env(MITER_RTL_WORDS)] && $::env(MITER_RTL_WORDS) eq "1" } {
  memory_collect
  memory_map
} else {
  memory -nomap
  memory_map
}

# Undefined write data of the word muxes takes the held value, which an X of
# the RTL allows.
opt_expr -mux_undef
write_side rtl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Every sequential cell stays a black box unless rtl_miter_cells.v models it,
# and an unmodelled one is refused by the pairing step.
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz]
    if { [llength $matches] != 1 } {
      error "RTL MITER: expected one $group $tag SS library, found [llength $matches]"
    }
    read_liberty -ignore_miss_func [lindex $matches 0]
  }
}
read_verilog -overwrite $::env(MITER_CELLS)
yosys proc
read_liberty -lib $sram_lib

# Physical cells (tap cells, fillers) have no Liberty view and no pins.
read_verilog $netlist
hierarchy -top ldec
write_side netlist
