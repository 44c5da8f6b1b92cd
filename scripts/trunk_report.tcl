# ============================================================================
# trunk_report.tcl : clock trunk latency and skew against the plan
# ============================================================================

source flow/load.tcl

proc env_or {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set database  [env_or TRUNK_DB $build_dir/cts.odb]
set mode      [env_or TRUNK_MODE func]
set spef_dir  [env_or TRUNK_SPEF ""]
set report    [env_or TRUNK_REPORT $build_dir/checks/trunk_$mode.txt]
set check     trunk_$mode

proc give_up {text} {
    global check
    puts "CHECK $check FAIL $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------
if {![file exists $database]} {
    give_up "missing $database"
}
switch $mode {
    func       { set sdc $sdc_func }
    scan_shift { set sdc $sdc_scan_shift }
    default    { give_up "unknown mode $mode" }
}
read_db $database
set_kit_rc
set ::clock_tree_built 1
read_sdc $sdc

# Extracted parasitics replace the estimate once the block is routed.
if {$spef_dir ne ""} {
    foreach corner $corners {
        set spef $spef_dir/$corner_cells($corner).spef
        if {![file exists $spef]} {
            give_up "missing $spef"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "extracted ($spef_dir)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock trees by query
# ----------------------------------------------------------------------------
# Each tree is walked from its clock mux through buffers and inverters. A
# regional gate starts its gated branch, and every other sink of clk_core is
# ungated and belongs to the nearest tap.
set block [ord::get_db_block]
set taps {
    T_IN   u_gate_input
    T_BUF  u_gate_buffers
    T_TRL  u_gate_trellis
    T_OUT  u_gate_output
}
set roots {
    clk_core u_mux_core.u_cell
    clk_cfg  u_mux_cfg.u_cell
    clk_fec  u_mux_fec.u_cell
}

set sinks {}
set others {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The tree builder's dummy loads drive no net and end the walk, and antenna
# diodes are no sinks.
proc walk {net tree branch} {
    global sinks others
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set name   "[$inst getName]/$pin"
        if {[string match sg13g2_*gcp_* $master] && $pin eq "CLK"} {
            lappend sinks [list $tree gate $name [$inst getName]]
            walk [output_net $inst] $tree [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            walk [output_net $inst] $tree $branch
        } elseif {[[$inst getMaster] isBlock] && $pin eq "A_CLK"} {
            lappend sinks [list $tree sram $name $branch]
        } elseif {$pin eq "CLK"} {
            lappend sinks [list $tree flop $name $branch]
        } elseif {$pin eq "GATE_N"} {
            lappend sinks [list $tree latch $name $branch]
        } elseif {$master eq "sg13g2_antennanp"} {
            # An antenna diode loads the net but takes no clock.
            continue
        } else {
            lappend others $name
        }
    }
}

foreach {tree root} $roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        give_up "clock mux $root not found"
    }
    walk [output_net $inst] $tree ungated
}
if {[llength $others]} {
    give_up "clock nets reach [llength $others] pins that are no clock pins, first [lindex $others 0]"
}

# Ungated clk_core sinks go to the nearest tap.
set tap_place {}
foreach {tap gate} $taps {
    set inst [$block findInst $gate.u_cell]
    if {$inst eq "NULL"} {
        give_up "clock gate $gate not found"
    }
    dict set tap_place $tap [$inst getLocation]
    dict set tap_of_gate $gate.u_cell $tap
}

foreach sink $sinks {
    lassign $sink tree kind name branch
    if {$kind eq "gate" && ![dict exists $tap_of_gate [lindex [split $name /] 0]]} {
        give_up "clock gate $name is not in the plan"
    }
}

proc nearest_tap {name} {
    global block tap_place
    set inst [$block findInst [lindex [split $name /] 0]]
    lassign [$inst getLocation] x y
    set best ""
    foreach {tap place} $tap_place {
        lassign $place tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The late rising arrival is taken, derates included, from the clock that
# drives the tree in this mode.
proc arrival {pin clock corner} {
    sta::redirect_string_begin
    set status [catch {report_arrival -scene $corner -digits 4 [get_pins $pin]} message]
    set output [sta::redirect_string_end]
    if {$status} {
        give_up "report_arrival failed at $pin: $message"
    }
    if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $output -> late]} {
        give_up "no $clock arrival at $pin ($corner)"
    }
    return $late
}

proc statistics {values} {
    if {![llength $values]} {
        return {}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] [llength $values]]
}

proc format_stats {values} {
    if {![llength $values]} {
        return [format "%7s %7s %7s %5s" - - - 0]
    }
    lassign $values low mean high count
    return [format "%7.3f %7.3f %7.3f %5d" $low $mean $high $count]
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
set limit_insertion  3.0
set limit_skew       0.6
set plan_tap         1.1
set plan_flop        2.2
set plan_flop_band   0.15
set plan_sram        1.9
set plan_sram_band   0.10

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
}

file mkdir [file dirname $report]
set handle [open $report w]
proc say {text} {
    global handle
    puts $text
    puts $handle $text
}

say "trunk report: $database, mode $mode, parasitics $parasitics"
say "late rising arrival in ns, 5% derate included"
set figures {}

foreach corner $corners {
    if {$mode eq "func"} {
        set clock_of {clk_core clk_core clk_cfg clk_cfg clk_fec clk_fec}
    } else {
        set clock_of {clk_core scan_clk clk_cfg scan_clk clk_fec scan_clk}
    }

    # Arrivals by tree, region and kind
    array unset leaves
    array unset tap_latency
    foreach sink $sinks {
        lassign $sink tree kind name branch
        if {$kind eq "latch"} {
            continue
        }
        set value [arrival $name [dict get $clock_of $tree] $corner]
        lappend leaves($tree,all) $value
        if {$kind eq "gate"} {
            set tap_latency([dict get $tap_of_gate [lindex [split $name /] 0]]) $value
            continue
        }
        lappend leaves($tree,leaf) $value
        if {$tree ne "clk_core"} {
            continue
        }
        if {$branch eq "ungated"} {
            set region [nearest_tap $name]
            lappend leaves($region,ungated) $value
        } else {
            set region [dict get $tap_of_gate $branch]
        }
        lappend leaves($region,$kind) $value
    }

    say ""
    say "Corner $corner"
    say [format "%-6s %7s   %-29s   %-29s   %-29s" Tap Latency \
        "Flops min mean max n" "Ungated flops min mean max n" "SRAM pins min mean max n"]
    foreach {tap gate} $taps {
        foreach kind {flop ungated sram} {
            if {![info exists leaves($tap,$kind)]} {
                set leaves($tap,$kind) {}
            }
        }
        if {![info exists tap_latency($tap)]} {
            give_up "no arrival at the gate of $tap"
        }
        set flops [statistics $leaves($tap,flop)]
        set srams [statistics $leaves($tap,sram)]
        say [format "%-6s %7.3f   %s   %s   %s" $tap $tap_latency($tap) [format_stats $flops] \
            [format_stats [statistics $leaves($tap,ungated)]] [format_stats $srams]]

        # The plan holds at the slow corner in the functional mode.
        if {$mode eq "func" && $corner eq "slow"} {
            lassign $flops low mean high
            if {$low < $plan_flop - $plan_flop_band || $high > $plan_flop + $plan_flop_band} {
                fault [format "%s flop leaves %.3f to %.3f ns, plan %.2f +/- %.2f" \
                    $tap $low $high $plan_flop $plan_flop_band]
            }
            if {[llength $srams]} {
                lassign $srams low mean high
                if {$low < $plan_sram - $plan_sram_band || $high > $plan_sram + $plan_sram_band} {
                    fault [format "%s SRAM pins %.3f to %.3f ns, plan %.2f +/- %.2f" \
                        $tap $low $high $plan_sram $plan_sram_band]
                }
            }
            say [format "%-6s tap %.3f ns against the plan's %.2f ns (%+.3f)" \
                $tap $tap_latency($tap) $plan_tap [expr {$tap_latency($tap) - $plan_tap}]]
        }
    }

    say ""
    say [format "%-9s %-29s %7s" Tree "Leaves min mean max n" Skew]
    if {$mode eq "func"} {
        set judged {clk_core clk_cfg clk_fec}
    } else {
        set judged {clk_core clk_cfg clk_fec scan_clk}
        foreach tree {clk_core clk_cfg clk_fec} {
            lappend leaves(scan_clk,leaf) {*}$leaves($tree,leaf)
        }
    }
    foreach tree $judged {
        set values [statistics $leaves($tree,leaf)]
        if {![llength $values]} {
            give_up "no leaves found in $tree"
        }
        lassign $values low mean high
        set skew [expr {$high - $low}]
        say [format "%-9s %s %7.3f" $tree [format_stats $values] $skew]
        dict set figures ${tree}_skew_$corner [format %.3f $skew]
        # In scan_shift one clock drives every tree, so only its whole spread counts.
        if {$skew > $limit_skew && ($mode eq "func" || $tree eq "scan_clk")} {
            fault [format "%s skew %.3f ns at %s, limit %.1f" $tree $skew $corner $limit_skew]
        }
        if {$mode eq "func" && $tree eq "clk_core"} {
            dict set figures clk_core_insertion_$corner [format %.3f $high]
            if {$high > $limit_insertion} {
                fault [format "clk_core insertion %.3f ns at %s, limit %.1f" $high $corner $limit_insertion]
            }
        }
    }
    if {$mode eq "func"} {
        lassign [statistics $leaves(clk_core,leaf)] low core_mean
        lassign [statistics $leaves(clk_cfg,leaf)] low cfg_mean
        say [format "clk_cfg mean leaf against clk_core mean leaf: %+.3f ns" [expr {$cfg_mean - $core_mean}]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
foreach text $faults {
    say "FAIL: $text"
}
set summary [join [lmap {key value} $figures {string cat $key=$value}] " "]
close $handle
if {[llength $faults]} {
    puts "CHECK $check FAIL [llength $faults] faults, $summary"
    exit 1
}
puts "CHECK $check PASS $summary"
