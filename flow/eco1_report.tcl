# ============================================================================
# eco1_report.tcl : ECO 1 final database against its start
# ============================================================================

source flow/settings.tcl

set start_dir build/natoma_bdm
if {[info exists ::env(ECO1_START_DIR)]} {
    set start_dir $::env(ECO1_START_DIR)
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_dir/final.odb
set start [[$start_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Filler is counted apart, since the ECO takes it all out and puts it back.
proc is_fill {inst} {
    return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc cell_table {chosen} {
    set table [dict create]
    foreach inst [$chosen getInsts] {
        if {![is_fill $inst]} {
            dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $table
}

set before [cell_table $start]
set after  [cell_table $block]
set lists [dict create added {} removed {} resized {} moved {}]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        dict lappend lists added $name
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        dict lappend lists resized $name
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        dict lappend lists moved $name
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        dict lappend lists removed $name
    }
}

# Clock cells of the start whose loads changed: the parents of new leaves.
proc clock_load_names {chosen name} {
    set inst [$chosen findInst $name]
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
                lappend names [[$load getInst] getName]
            }
        }
    }
    return [lsort $names]
}

dict set lists sinks {}
dict for {name state} $before {
    if {[dict exists $after $name]
            && [clock_load_names $start $name] ne [clock_load_names $block $name]} {
        dict lappend lists sinks $name
    }
}

set fill_before 0
set fill_after 0
foreach inst [$start getInsts] {
    incr fill_before [is_fill $inst]
}
foreach inst [$block getInsts] {
    incr fill_after [is_fill $inst]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# A net is rerouted when its decoded wire differs from the start's, in the
# order of the decoder: points and layers, vias and patches.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            4 - 5   { lappend shapes [list {*}[$decoder getPoint] [[$decoder getLayer] getName]] }
            6       { lappend shapes [[$decoder getVia] getName] }
            7       { lappend shapes [[$decoder getTechVia] getName] }
            8       { lappend shapes rect }
        }
    }
    return $shapes
}

set rerouted 0
set routed_new 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set old [$start findNet [$net getName]]
    if {$old eq "NULL"} {
        incr routed_new
    } elseif {[wire_shapes $net] ne [wire_shapes $old]} {
        incr rerouted
    }
}
set nets_removed 0
foreach net [$start getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$block findNet [$net getName]] eq "NULL"} {
        incr nets_removed
    }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set handle [open $report_dir/eco1_cells.txt w]
puts $handle [format "%-8s %s" Change Cell]
foreach kind {added removed resized moved sinks} {
    foreach name [lsort -dictionary [dict get $lists $kind]] {
        puts $handle [format "%-8s %s" $kind $name]
    }
}
close $handle

set figures [list \
    cells_added   [llength [dict get $lists added]] \
    cells_removed [llength [dict get $lists removed]] \
    cells_resized [llength [dict get $lists resized]] \
    cells_moved   [llength [dict get $lists moved]] \
    clock_parents [llength [dict get $lists sinks]] \
    nets_rerouted $rerouted \
    nets_new      $routed_new \
    nets_removed  $nets_removed \
    fill_start    $fill_before \
    fill_final    $fill_after]
foreach {key value} $figures {
    puts [format "eco1_report: %-14s %7d" $key $value]
}
