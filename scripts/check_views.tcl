# ============================================================================
# check_views.tcl : hand-off views read back in OpenROAD
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set kind     $::env(VIEW_KIND)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
set faults   {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL: $text"
}

proc need {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    return $path
}

# A read that warns has not been read cleanly, so every message that it
# prints is captured and judged.
proc read_quietly {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            fault $line
        }
    }
    if {$failed} {
        fault "read stopped: $message"
    }
}

proc read_kit_views {corners} {
    global tech_lef stdcell_lef sram_dir sram_macros
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach macro $sram_macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc link_netlist {netlist} {
    global design_name
    read_verilog [need $netlist]
    link_design $design_name
}

# Component count and signal pins of the final DEF.
proc def_contents {def} {
    set channel [open [need $def]]
    set components -1
    set pins {}
    set in_pins 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
            set components $count
        } elseif {[regexp {^PINS \d+ ;} $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET \S+.*\+ USE SIGNAL} $line -> pin]} {
            lappend pins [string map {\\ {}} $pin]
        }
    }
    close $channel
    return [list $components [lsort $pins]]
}

# Clocks that a mode's own constraints create.
proc mode_clocks {sdc} {
    set channel [open [need $sdc]]
    set clocks [regexp -all -inline -line {^create_clock -name (\S+)} [read $channel]]
    close $channel
    set names {}
    foreach {line name} $clocks {
        lappend names $name
    }
    return [lsort $names]
}

proc names_of {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_full_name $object]
    }
    return [lsort $names]
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
proc check_lef {} {
    global build_dir view_dir design_name supply_layer_max
    read_db [need $build_dir/final.odb]
    read_quietly {read_lef -library [need $view_dir/final.lef]}

    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set die    [$block getDieArea]
    set master [$db findMaster $design_name]
    if {$master eq "NULL"} {
        error "no macro $design_name in the abstract"
    }

    if {[$master getType] ne "BLOCK"} {
        fault "macro class is [$master getType], not BLOCK"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fault "size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
    }

    # Pins and their layers
    set signals 0
    foreach bterm [$block getBTerms] {
        set name  [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fault "pin $name is missing"
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [[$box getTechLayer] getName]
            }
        }
        if {![llength $shapes]} {
            fault "pin $name has no shape"
        }
        set type [$bterm getSigType]
        if {$type in {POWER GROUND}} {
            if {[$mterm getSigType] ne $type} {
                fault "pin $name is [$mterm getSigType], not $type"
            }
            if {[lsort -unique $shapes] ne [list $supply_layer_max]} {
                fault "supply pin $name lies on [lsort -unique $shapes], not $supply_layer_max alone"
            }
            continue
        }
        incr signals
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            fault "pin $name is [$mterm getIoType], not [$bterm getIoType]"
        }
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $shapes] ne [lsort -unique $layers]} {
            fault "pin $name lies on [lsort -unique $shapes], the layout on [lsort -unique $layers]"
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            fault "pin [$mterm getName] is not a port of the block"
        }
    }

    # Obstructions on every layer up to the supply layer, none above
    set blocked {}
    foreach box [$master getObstructions] {
        lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    set expected {}
    set above 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set name [$layer getName]
        if {!$above && [lsearch -exact $blocked $name] < 0} {
            fault "no obstruction on $name"
        }
        if {$above && [lsearch -exact $blocked $name] >= 0} {
            fault "obstruction on $name, which the top keeps"
        }
        if {$name eq $supply_layer_max} {
            set above 1
        }
    }
    return "$signals signal pins, supply on $supply_layer_max, obstructions on [join $blocked {, }]"
}

# ----------------------------------------------------------------------------
# Liberty at three corners
# ----------------------------------------------------------------------------
# Numbers are taken from the text, since OpenSTA gives arcs but not their
# tables: the insertion of each clock and the slowest clock-to-output.
proc liberty_figures {path clocks} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set figures {}
    foreach clock $clocks {
        set start [string first "pin(\"$clock\")" $text]
        set end [string first "pin(" $text [expr {$start + 1}]]
        set group [string range $text $start $end]
        if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} \
                $group -> value]} {
            error "no insertion of $clock in $path"
        }
        dict set figures insertion $clock $value
    }
    set slowest 0.0
    foreach {match value} [regexp -all -inline \
            {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^\)]*\);\s*values\("([-0-9.]+)} $text] {
        set slowest [expr {max($slowest, $value)}]
    }
    dict set figures clock_to_output $slowest
    return $figures
}

# Port budgets of the functional SDC view: port, direction and the port of
# the budget's clock.
proc port_budgets {sdc} {
    set channel [open [need $sdc]]
    set lines [split [read $channel] "\n"]
    close $channel
    set sources {}
    foreach line $lines {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
            dict set sources $clock $port
        }
    }
    set budgets {}
    foreach line $lines {
        if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} \
                $line -> direction clock port]} {
            if {![dict exists $sources $clock]} {
                error "budget of $port on $clock, which has no source port"
            }
            dict set budgets $port [list $direction [dict get $sources $clock]]
        }
    }
    if {![dict size $budgets]} {
        error "no port budgets in $sdc"
    }
    return $budgets
}

proc check_liberty {} {
    global build_dir view_dir design_name corner_cells sdc_func tie_high tie_low
    read_db [need $build_dir/final.odb]
    set block   [ord::get_db_block]
    set clocks  [mode_clocks $sdc_func]
    set budgets [port_budgets $view_dir/${design_name}_func.sdc]

    set figures {}
    foreach corner {slow typ fast} {
        set library ${design_name}_$corner_cells($corner)
        set path [need $view_dir/$library.lib]
        read_quietly {read_liberty $path}
        set cell [get_lib_cells -quiet $library/$design_name]
        if {$cell eq ""} {
            fault "$library has no cell $design_name"
            continue
        }

        # Ports
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set port [$cell find_liberty_port $name]
            if {$port eq "NULL"} {
                fault "$library: pin $name is missing"
                continue
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {![$port is_pwr_gnd]} {
                    fault "$library: $name is not a supply pin"
                }
                continue
            }
            set direction [string map {INPUT input OUTPUT output INOUT bidirect} [$bterm getIoType]]
            if {[get_property $port direction] ne $direction} {
                fault "$library: $name is [get_property $port direction], not $direction"
            }
        }
        foreach port [get_lib_pins $library/$design_name/*] {
            if {![$port is_bus] && [$block findBTerm [$port name]] eq "NULL"} {
                fault "$library: pin [$port name] is not a port of the block"
            }
        }

        # Arcs by the port that they end on, with the port that they start from
        set arcs_to {}
        foreach arcs [$cell timing_arc_sets] {
            set from [$arcs from]
            set from [expr {$from eq "NULL" ? "" : [$from name]}]
            dict lappend arcs_to [[$arcs to] name] [list $from [$arcs role]]
        }
        foreach clock $clocks {
            set port [$cell find_liberty_port $clock]
            if {$port eq "NULL" || ![get_property $port is_clock]} {
                fault "$library: $clock is not a clock pin"
            }
            set found [expr {[dict exists $arcs_to $clock] ? [dict get $arcs_to $clock] : {}}]
            foreach role {{min clock tree path} {max clock tree path}} {
                if {[lsearch -exact $found [list {} $role]] < 0} {
                    fault "$library: $clock has no $role"
                }
            }
        }

        # Every port with a budget has its setup and hold, or its clock-to-output,
        # on the budget's clock. An input that reaches nothing and an output
        # held by a tie cell have no arc.
        set untimed 0
        dict for {name budget} $budgets {
            lassign $budget direction clock_port
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                fault "$library: budget on $name, which is no port of the block"
                continue
            }
            set net [$bterm getNet]
            set masters {}
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    lappend masters [[[$iterm getInst] getMaster] getName]
                }
            }
            if {![llength $masters] || ($direction eq "output"
                    && [lsort -unique $masters] in [list [lindex $tie_high 0] [lindex $tie_low 0]])} {
                incr untimed
                continue
            }
            set found [expr {[dict exists $arcs_to $name] ? [dict get $arcs_to $name] : {}}]
            set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
            foreach role $wanted {
                if {[lsearch -exact $found [list $clock_port $role]] < 0} {
                    fault "$library: $name has no $role arc from $clock_port"
                }
            }
        }
        dict set figures $corner [liberty_figures $path $clocks]
    }

    # A view written with another corner loaded carries that corner's delays.
    foreach {faster slower} {fast typ typ slow} {
        if {![dict exists $figures $faster] || ![dict exists $figures $slower]} {
            continue
        }
        foreach clock $clocks {
            set early [dict get $figures $faster insertion $clock]
            set late  [dict get $figures $slower insertion $clock]
            if {$early >= $late} {
                fault "$clock insertion $early ns at $faster is not below $late ns at $slower"
            }
        }
        set early [dict get $figures $faster clock_to_output]
        set late  [dict get $figures $slower clock_to_output]
        if {$early >= $late} {
            fault "clock-to-output $early ns at $faster is not below $late ns at $slower"
        }
    }

    set summary {}
    foreach corner [dict keys $figures] {
        set times {}
        foreach clock $clocks {
            lappend times [format "%s %.2f" $clock [dict get $figures $corner insertion $clock]]
        }
        lappend summary "$corner [join $times {, }]"
    }
    return "[dict size $budgets] ports with budgets ($untimed unused or tied), insertion in ns: [join $summary {; }]"
}

# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
proc check_netlist {} {
    global build_dir view_dir
    lassign [def_contents $build_dir/final.def] components pins
    read_kit_views slow
    read_quietly {link_netlist $view_dir/final.v}

    set instances [llength [get_cells *]]
    if {$instances != $components} {
        fault "$instances instances against $components components in the DEF"
    }
    set ports [names_of [get_ports *]]
    if {$ports ne $pins} {
        set missing {}
        foreach pin $pins {
            if {[lsearch -exact -sorted $ports $pin] < 0} {
                lappend missing $pin
            }
        }
        fault "ports differ from the DEF's signal pins (missing: [lrange $missing 0 9])"
    }
    return "$instances instances, [llength $ports] ports"
}

# ----------------------------------------------------------------------------
# SPEF at the slow and fast corners
# ----------------------------------------------------------------------------
proc check_spef {} {
    global build_dir view_dir
    read_kit_views {slow fast}
    link_netlist $build_dir/final.v
    read_quietly {
        read_spef -corner slow [need $view_dir/final_slow.spef]
        read_spef -corner fast [need $view_dir/final_fast.spef]
    }

    # Only a driver that drives nothing may go without parasitics: an input
    # port with no loads, or a gate whose loads took tie cells in the ECO.
    # Sign-off, too, asks for every loaded net.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        error "no annotation count in: $report"
    }
    set idle 0
    foreach line [split $report "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} {
            continue
        }
        set port [get_ports -quiet $driver]
        set net  [get_nets -quiet $driver]
        set pin  [get_pins -quiet $driver]
        set loaded 0
        if {$pin ne ""} {
            set pin_net [get_nets -quiet -of_objects $pin]
            if {$pin_net ne ""} {
                foreach load [get_pins -quiet -of_objects $pin_net] {
                    if {[get_property $load direction] eq "input"} {
                        incr loaded
                    }
                }
                incr loaded [llength [get_ports -quiet -of_objects $pin_net]]
            }
        }
        if {$port ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
            incr idle
        } elseif {$pin ne "" && $loaded == 0} {
            incr idle
        } else {
            fault "driver $driver has no parasitics"
        }
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $report -> partial] && $partial > 0} {
        fault "$partial drivers are partly annotated"
    }

    # Maximum RC at slow, minimum RC at fast
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set total_slow 0.0
    set total_fast 0.0
    set nets 0
    set reversed 0
    foreach net [get_nets *] {
        set high [$net wire_capacitance $slow max]
        set low  [$net wire_capacitance $fast min]
        set total_slow [expr {$total_slow + $high}]
        set total_fast [expr {$total_fast + $low}]
        if {$high > 0.0 && $low == 0.0} {
            fault "net [get_full_name $net] has no parasitics at fast"
        } elseif {$low > 0.0 && $high == 0.0} {
            fault "net [get_full_name $net] has no parasitics at slow"
        } elseif {$high < $low} {
            incr reversed
        }
        incr nets
    }
    if {$reversed} {
        fault "$reversed nets have less wire capacitance at slow than at fast"
    }
    if {$total_slow <= $total_fast} {
        fault "total wire capacitance at slow is not above that at fast"
    }
    return [format "%d nets, wire capacitance %.1f pF at slow and %.1f pF at fast, %d drivers without loads or wire" \
        $nets [expr {$total_slow * 1e12}] [expr {$total_fast * 1e12}] $idle]
}

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------
proc check_sdc {mode} {
    global build_dir view_dir design_name
    set source_sdc [set ::sdc_$mode]
    set path [need $view_dir/${design_name}_$mode.sdc]

    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {pattern meaning} {
        {(?n)^\s*source\s}        "sources a file"
        {\$}                      "uses a variable"
        {mean_clock_arrival|at_mean_arrival} "calls the sign-off helpers"
    } {
        if {[regexp $pattern $text]} {
            fault "the view $meaning"
        }
    }

    read_kit_views slow
    link_netlist $build_dir/final.v
    read_quietly {read_sdc $path}

    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    set clocks [lsort $clocks]
    if {$clocks ne [mode_clocks $source_sdc]} {
        fault "clocks $clocks differ from those of $source_sdc: [mode_clocks $source_sdc]"
    }
    set commands [regexp -all -line {^set_\w+|^create_\w+} $text]
    return "$commands commands, clocks [join $clocks {, }], every object found in the final netlist"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
switch -glob -- $kind {
    lef      { set run check_lef }
    liberty  { set run check_liberty }
    netlist  { set run check_netlist }
    spef     { set run check_spef }
    sdc_*    { set run [list check_sdc [string range $kind 4 end]] }
    default  { set run [list error "unknown view kind $kind"] }
}
if {[catch {{*}$run} summary]} {
    fault "could not check: $summary"
}
if {[llength $faults]} {
    puts "CHECK view_$kind FAIL [llength $faults] faults, first: [lindex $faults 0]"
    exit 1
}
puts "CHECK view_$kind PASS $summary"
