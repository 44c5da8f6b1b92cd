# ============================================================================
# channels.tcl : SRAM channel residents, keep-out and eviction
# ============================================================================

# A channel opens only at its mouth, so a cell in it on a net that leaves
# the channel turns the wire into a detour out through the mouth and back
# (run route-7: 83 of the 89 detoured nets had a cell in a channel). Only
# these residents may stand in a channel:
#   - the A_DOUT read registers and their read-enable gates,
#   - the drivers of the macro's input pins, with hold delay cells in front,
#   - tie cells, hold delay cells and buffers that serve residents only,
#   - clock buffers that clock residents or the macro only,
#   - filler, decap and antenna diodes on a resident's net.
# A buffer that serves residents only stands on a net that enters the
# channel and leaves nothing. Moved out, such buffers (1,773 after placement
# repair) piled up at the mouths and below the history column, and nets and
# a clock leaf there were routed around the pile (runs route-8a and
# route-8b: 137 to 152 detoured nets, 458 ps of clock-pin slew).
# Everything else, repair buffers and repeaters of nets that leave the
# channel included, is moved out before each legalization, and an exclusive
# region per channel keeps the legalizer from moving it back.

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Each channel is {macro x0 y0 x1 y1 west_mouth} in database units, the full
# height between the macro's lower edge and the macro or rows below.
proc channel_zones {} {
    global sram_macros channel_width
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set span  [expr {round($channel_width * $dbu)}]
    set core  [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set zones {}
    foreach macro [$block getInsts] {
        if {[lsearch -exact $sram_macros [[$macro getMaster] getName]] < 0} {
            continue
        }
        set box [$macro getBBox]
        lappend zones [list $macro [$box xMin] [expr {[$box yMin] - $span}] [$box xMax] [$box yMin] \
                           [expr {[$box xMin] > $middle}]]
    }
    return $zones
}

proc zone_index {zones inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach zone $zones {
        lassign $zone macro x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $index
        }
        incr index
    }
    return -1
}

# ----------------------------------------------------------------------------
# Residents
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

proc is_delay_cell {inst} {
    return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

proc is_tie_cell {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc is_physical_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]
                  || [string match sg13g2_decap_* [$master getName]]}]
}

proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Cells whose every output load is a pin of a resident (or of the macro):
# ties, hold delay cells, buffers and clock buffers. Repeated until nothing
# is added, so that chains and trees of them count.
proc serving_cells {macro cells residents_var} {
    upvar $residents_var residents
    set added 1
    while {$added} {
        set added 0
        foreach inst $cells {
            if {[info exists residents([$inst getName])] || [[$inst getMaster] isBlock]} {
                continue
            }
            set buffer [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
            if {![is_tie_cell $inst] && ![is_delay_cell $inst] && !$buffer} {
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
            set net [lindex $outputs 0]
            set loads [net_loads $net]
            if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
                continue
            }
            set own 1
            foreach term $loads {
                set load [$term getInst]
                if {$load ne $macro && ![info exists residents([$load getName])]} {
                    set own 0
                    break
                }
            }
            if {$own} {
                set residents([$inst getName]) 1
                set added 1
            }
        }
    }
}

# Residents of one channel, as an array of instance names. Ties, delay
# cells and clock buffers count only among the cells given.
proc channel_residents {zone cells residents_var} {
    upvar $residents_var residents
    set macro [lindex $zone 0]

    # Read registers
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set found [read_register $net]
        if {[llength $found] == 0} {
            continue
        }
        foreach cell [register_cone {*}$found] {
            set residents([$cell getName]) 1
        }
    }

    # Input pin drivers, with the hold delay cells in front of them
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [net_driver $net]
        while {$driver ne ""} {
            set residents([$driver getName]) 1
            if {![is_delay_cell $driver]} {
                break
            }
            set next ""
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set next [net_driver [$pin getNet]]
                }
            }
            set driver $next
        }
    }

    serving_cells $macro $cells residents
}

# Placed cells inside each channel, filler and decap left out.
proc zone_cells {zones} {
    set by_zone {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [is_physical_cell $inst]} {
            continue
        }
        set index [zone_index $zones $inst]
        if {$index >= 0} {
            dict lappend by_zone $index $inst
        }
    }
    return $by_zone
}

# Residents of a channel that stand in it, with the antenna diodes on
# their nets.
proc channel_allowed {zone cells} {
    array set residents {}
    channel_residents $zone $cells residents
    set allowed {}
    foreach inst $cells {
        if {[info exists residents([$inst getName])]} {
            lappend allowed $inst
        } elseif {[is_diode $inst]} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[info exists residents([[$other getInst] getName])]} {
                        lappend allowed $inst
                        break
                    }
                }
            }
        }
    }
    # Duplicates go in the database's order. Sorted, the handles fell in the
    # order of their memory addresses, which the fence groups then passed to
    # the legalizer, so that its placement changed from run to run.
    set unique {}
    array set seen {}
    foreach inst $allowed {
        if {![info exists seen([$inst getName])]} {
            set seen([$inst getName]) 1
            lappend unique $inst
        }
    }
    return $unique
}

# Cells inside a channel that it does not allow, as {inst zone_index}.
proc channel_strays {zones} {
    set strays {}
    dict for {index cells} [zone_cells $zones] {
        set allowed [channel_allowed [lindex $zones $index] $cells]
        foreach inst $cells {
            if {[lsearch -exact $allowed $inst] < 0} {
                lappend strays [list $inst $index]
            }
        }
    }
    return $strays
}

# ----------------------------------------------------------------------------
# Eviction and keep-out
# ----------------------------------------------------------------------------
# A stray moves out of its column (evict_point below), and the legalizer
# finds it a site there. Left to the legalizer
# alone, a cell deep in a 785 um channel could be carried anywhere. Cells
# that repair put over a macro (a Steiner point between two channels) go
# the same way, since the nearest free sites are in the channels. A cell in
# the halo band at a channel's top is the channel's to judge.
proc evict_channel_strays {} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round($macro_halo * $dbu)}]
    set gap   [expr {round(($macro_halo + 2.0) * $dbu)}]
    set zones [channel_zones]
    set strays [channel_strays $zones]
    set over 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst getPlacementStatus] eq "FIRM"
                || [zone_index $zones $inst] >= 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index 0
        foreach zone $zones {
            set macro_box [[lindex $zone 0] getBBox]
            if {$x > [$macro_box xMin] - $halo && $x < [$macro_box xMax] + $halo
                    && $y > [$macro_box yMin] - $halo && $y < [$macro_box yMax] + $halo} {
                lappend strays [list $inst $index]
                incr over
                break
            }
            incr index
        }
    }
    foreach entry $strays {
        lassign $entry inst index
        lassign [evict_point $inst [lindex $zones $index] $zones $gap] x y
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        $inst setLocation $x $y
    }
    puts "channels: [expr {[llength $strays] - $over}] cells moved out of the SRAM channels, $over off the macros"
    return [llength $strays]
}

# A stray goes level with where it stood to just outside its column's open
# side, straight down to just below the column, or to the centroid of its
# nets' other pins where that is clear of both columns, whichever gives its
# nets the shortest half-perimeter. Sent to the side alone, repeaters of nets that
# run south of the history column piled up beside it, and their nets were
# routed two to three times their half-perimeter around that pile (a first
# route of this flow: 152 such nets, setup -0.29 ns).
proc evict_point {inst zone zones gap} {
    lassign $zone macro x0 y0 x1 y1 west_mouth
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set column_bottom $y0
    foreach other $zones {
        if {[lindex $other 5] == $west_mouth && [lindex $other 2] < $column_bottom} {
            set column_bottom [lindex $other 2]
        }
    }
    set side_x [expr {$west_mouth ? $x0 - $gap - $width : $x1 + $gap}]
    set candidates [list [list $side_x $y]]
    set core [[ord::get_db_block] getCoreArea]
    set below_y [expr {$column_bottom - $gap - $height}]
    if {$below_y > [$core yMin]} {
        lappend candidates [list $x $below_y]
    }

    # The centroid of the cell's other pins, where it falls clear of both
    # columns, spreads the strays over the open core.
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set box [[$other getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] > 0} {
        set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}]
        set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $height / 2}]
        set clear [expr {$centre_y > [$core yMin] && $centre_x > [$core xMin]
                         && $centre_x + $width < [$core xMax] && $centre_y + $height < [$core yMax]}]
        foreach other $zones {
            set macro_box [[lindex $other 0] getBBox]
            if {$centre_x + $width > [lindex $other 1] - $gap && $centre_x < [lindex $other 3] + $gap
                    && $centre_y + $height > [lindex $other 2] - $gap && $centre_y < [$macro_box yMax] + $gap} {
                set clear 0
            }
        }
        if {$clear} {
            lappend candidates [list $centre_x $centre_y]
        }
    }

    set best ""
    foreach candidate $candidates {
        lassign $candidate cx cy
        set cost 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set xs [list [expr {$cx + $width / 2}]]
            set ys [list [expr {$cy + $height / 2}]]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set box [[$other getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set cost [expr {$cost + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    return $best
}

# One exclusive region per channel, whose group holds the residents that
# stand in it. The legalizer then keeps every other cell out.
proc fence_channels {} {
    set block [ord::get_db_block]
    set zones [channel_zones]
    set by_zone [zone_cells $zones]
    set index 0
    foreach zone $zones {
        lassign $zone macro x0 y0 x1 y1
        set cells [expr {[dict exists $by_zone $index] ? [dict get $by_zone $index] : {}}]
        set name channel_$index
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            set region [odb::dbRegion_create $block $name]
            $region setRegionType EXCLUSIVE
            odb::dbBox_create $region $x0 $y0 $x1 $y1
            set group [odb::dbGroup_create $region $name]
        } else {
            set group [$block findGroup $name]
        }
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        foreach inst [channel_allowed $zone $cells] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
        incr index
    }
}

# The antenna repair legalizes its diodes itself, and a diode beside a
# resident's gate must stay there, so the regions are taken down around it.
proc unfence_channels {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match channel_* [$group getName]]} {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match channel_* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
}

# Legalization that keeps the channels to their residents.
proc legalize {args} {
    evict_channel_strays
    fence_channels
    detailed_placement {*}$args
}
