# deliberate test bug: the trellis flop nearest the trellis gate is moved from its leaf to the clk_core root
# ============================================================================
# trunk_early_flop.tcl : bad input for trunk_report.tcl
# ============================================================================

set source_db $::env(FAULT_SOURCE)
set damaged   $::env(FAULT_OUTPUT)
read_db $source_db
set block [ord::get_db_block]

# The flop nearest the gate falls to T_TRL whichever branch held it.
set gate [$block findInst u_gate_trellis.u_cell]
lassign [$gate getLocation] gate_x gate_y
set moved ""
foreach inst [$block getInsts] {
    if {![string match u_trellis.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"
            || [string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$moved eq "" || $distance < $nearest} {
        set moved $inst
        set nearest $distance
    }
}
if {$moved eq ""} {
    error "no trellis flop found"
}

set root [[[$block findInst u_mux_core.u_cell] findITerm X] getNet]
set clock [$moved findITerm CLK]
$clock disconnect
$clock connect $root
puts "moved the clock pin of [$moved getName] to [$root getName]"
write_db $damaged
