# ============================================================================
# repair.tcl : slew limit and buffer chains for timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------
# The cells' own limit is 2.5 ns, under which a single-drive gate may drive a
# long wire alone. The worst paths of runs place-3 and place-5 each held a
# nand3_1 driving 0.14 pF at a slew of 1.9 ns (1.5 ns of delay) to a distant
# buffer. A limit of a tenth of the clk_core period makes the design repair
# buffer such wires near their drivers.
set repair_max_slew 0.75

proc limit_slew {} {
    global repair_max_slew
    set_max_transition $repair_max_slew [current_design]
}

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------
# Setup repair can string single-fanout buffers (rebuffer*) one after another
# on a path and then fail on it: run place-3's worst path to the state file
# held ten of them in a row, 1.05 ns of its 0.89 ns miss. Each rebuffer that
# drives nothing but the next rebuffer is taken out; the last of a chain
# stays. remove_buffers strips every buffer, the clock tree too, when given an
# empty list, so the list is checked first.
proc remove_rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]
                || ![string match *_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set outputs {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend outputs [$term getNet]
            }
        }
        if {[llength $outputs] != 1} {
            continue
        }
        set loads {}
        foreach term [[lindex $outputs 0] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [$term getInst]
            }
        }
        if {[llength [[lindex $outputs 0] getBTerms]] == 0 && [llength $loads] == 1 \
                && [string match rebuffer* [[lindex $loads 0] getName]]
                && [string match *_buf_* [[[lindex $loads 0] getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    puts "rebuffer chains: [llength $names] buffers taken out"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}
