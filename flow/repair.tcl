# ============================================================================
# repair.tcl : shared procedures for placement and repair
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

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
proc pin_x {term} {
    set box [$term getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc output_nets {cell} {
    set nets {}
    foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# The cells from an SRAM output to its read register form a chain of single
# loads that ends at a flop. The flop and the net into it are returned.
proc read_register {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            return {}
        }
        set cell   [[lindex $loads 0] getInst]
        set master [$cell getMaster]
        if {[$master isBlock]} {
            return {}
        }
        if {[$master isSequential]} {
            return [list $cell $net]
        }
        set outputs [output_nets $cell]
        if {[llength $outputs] != 1} {
            return {}
        }
        set net [lindex $outputs 0]
    }
    return {}
}

# A register with every cell of its fan-in that drives nothing else: the
# read-enable mux and any buffer on the way.
proc register_cone {flop data_net} {
    global tie_high tie_low
    set ties    [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set cone    [list $flop]
    set pending [list $data_net]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver  ""
        set own     [expr {[llength [$net getBTerms]] == 0}]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[lsearch -exact $cone [$term getInst]] < 0} {
                set own 0
            }
        }
        if {!$own || $driver eq "" || [lsearch -exact $cone $driver] >= 0} {
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [lsearch -exact $ties [$master getName]] >= 0} {
            continue
        }
        lappend cone $driver
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend pending [$term getNet]
            }
        }
    }
    return $cone
}

# Each A_DOUT register goes into the channel straight under its pin, the flop
# in the first row below the halo and its mux in the next, so that the macro
# drives a few microns of wire (64 fF limit) and the read keeps its margin
# after the 5.5 ns access. At the history mouths the registers ran 0.44 pF of
# channel wire from their gates and missed by 0.64 ns in route-2. The cells
# are returned, and the buffers on their paths are removed.
proc place_read_registers {} {
    global sram_macros macro_halo row_height
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set halo_dbu [expr {round($macro_halo * $dbu)}]
    set row_dbu  [expr {round($row_height * $dbu)}]
    set cells     {}
    set buffers   {}
    set registers 0
    foreach macro [$block getInsts] {
        if {[lsearch -exact $sram_macros [[$macro getMaster] getName]] < 0} {
            continue
        }
        set flop_y [expr {[[$macro getBBox] yMin] - $halo_dbu - $row_dbu}]
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set found [read_register $net]
            if {[llength $found] == 0} {
                error "no read register found on [$macro getName]/[[$term getMTerm] getName]"
            }
            lassign $found flop data_net
            set x [pin_x $term]
            foreach cell [register_cone $flop $data_net] {
                if {[string match *_buf_* [[$cell getMaster] getName]]} {
                    lappend buffers [$cell getName]
                    continue
                }
                set y [expr {$cell eq $flop ? $flop_y : $flop_y - $row_dbu}]
                $cell setPlacementStatus PLACED
                $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
                lappend cells $cell
            }
            incr registers
        }
    }
    puts "read registers: $registers under their SRAM outputs ([llength $cells] cells),\
        [llength $buffers] buffers taken off their paths"
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }
    return $cells
}
