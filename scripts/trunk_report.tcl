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
set plan_file [env_or TRUNK_PLAN doc/specification.rst]
set report    [env_or TRUNK_REPORT $build_dir/checks/trunk_$mode.txt]
set check     trunk_$mode

proc give_up {text} {
    global check
    puts "CHECK $check FAIL $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The plan is read from the specification's trunk plan section, so that the
# check and the document cannot drift apart. Its tap table and its table of
# limits are simple reStructuredText tables.
proc section_lines {path title} {
    if {![file exists $path]} {
        give_up "missing $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set inside 0
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        set line [lindex $lines $index]
        set next [lindex $lines [expr {$index + 1}]]
        set heading [expr {[string trim $line] ne "" && [regexp {^(-+|=+)$} $next]}]
        if {$heading} {
            set inside [regexp "^\[0-9.\]+ +$title\$" $line]
            incr index
            continue
        }
        if {$inside} {
            lappend found $line
        }
    }
    if {![llength $found]} {
        give_up "no section '$title' in $path"
    }
    return $found
}

# Each table is a list of rows, the first the header, each row a list of
# cells cut at the columns of the table's rule.
proc simple_tables {lines} {
    set tables {}
    set rows {}
    set rules 0
    foreach line $lines {
        if {[regexp {^=+( +=+)+ *$} $line]} {
            if {$rules == 0} {
                set starts {}
                foreach match [regexp -all -indices -inline {=+} $line] {
                    lappend starts [lindex $match 0]
                }
            }
            incr rules
            if {$rules == 3} {
                lappend tables $rows
                set rows {}
                set rules 0
            }
            continue
        }
        if {$rules == 0} {
            continue
        }
        if {[string trim $line] eq ""} {
            give_up "blank line inside a table of the plan"
        }
        set cells {}
        for {set column 0} {$column < [llength $starts]} {incr column} {
            set first [lindex $starts $column]
            set last [expr {$column + 1 < [llength $starts] ? [lindex $starts $column+1] - 1 : "end"}]
            lappend cells [string trim [string range $line $first $last]]
        }
        if {[lindex $cells 0] eq ""} {
            give_up "continuation row in a table of the plan: '[string trim $line]'"
        }
        lappend rows $cells
    }
    if {$rules != 0} {
        give_up "unterminated table in the plan"
    }
    return $tables
}

proc column_of {header name} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
        give_up "the plan's tap table has no column '$name'"
    }
    return $index
}

proc number_in {text what} {
    if {![regexp {^(-?[0-9]+(\.[0-9]+)?)} [string map {, ""} $text] -> value]} {
        give_up "unparsed $what '$text' in the plan"
    }
    return $value
}

# A band is written "2.40 +/- 0.15 ns", or "none".
proc band_in {text what} {
    if {$text eq "none"} {
        return {}
    }
    if {![regexp {^([0-9.]+) \+/- ([0-9.]+) ns$} $text -> centre width]} {
        give_up "unparsed $what '$text' in the plan"
    }
    return [list $centre $width]
}

set tables [simple_tables [section_lines $plan_file "Clock trunk plan"]]
set tap_table ""
set limit_table ""
foreach table $tables {
    set header [lindex $table 0]
    if {[lindex $header 0] eq "Tap" && [lsearch -exact $header "Tap latency"] >= 0} {
        set tap_table $table
    } elseif {[lindex $header 0] eq "Figure" && [lindex $header 1] eq "Limit"} {
        set limit_table $table
    }
}
if {$tap_table eq "" || $limit_table eq ""} {
    give_up "the plan section lacks its tap table or its table of limits"
}

# Taps and their gates are fixed names of the architecture.
set gate_of {T_IN u_gate_input T_BUF u_gate_buffers T_TRL u_gate_trellis T_OUT u_gate_output}
set header [lindex $tap_table 0]
set place_column   [column_of $header "Place (core um)"]
set latency_column [column_of $header "Tap latency"]
set flop_column    [column_of $header "Flop leaves"]
set sram_column    [column_of $header "SRAM clock pins"]
set plan {}
foreach row [lrange $tap_table 1 end] {
    set tap [lindex $row 0]
    if {![dict exists $gate_of $tap]} {
        give_up "tap $tap of the plan is not a tap of the block"
    }
    if {![regexp {\(([0-9.,]+), ([0-9.,]+)\)} [lindex $row $place_column] -> x y]} {
        give_up "unparsed place '[lindex $row $place_column]' of $tap in the plan"
    }
    dict set plan $tap [dict create \
        x       [string map {, ""} $x] \
        y       [string map {, ""} $y] \
        latency [number_in [lindex $row $latency_column] "tap latency"] \
        flop    [band_in [lindex $row $flop_column] "flop band"] \
        sram    [band_in [lindex $row $sram_column] "SRAM band"]]
}
if {[dict size $plan] != [dict size $gate_of]} {
    give_up "the plan lists [dict size $plan] taps, the block has [dict size $gate_of]"
}

set limit_keys {
    place       "Tap place"
    tap         "Tap latency"
    insertion   "clk_core insertion"
    skew        "clk_core skew"
    cfg         "clk_cfg leaves"
    scan        "scan_clk skew"
}
set limits {}
foreach {key prefix} $limit_keys {
    foreach row [lrange $limit_table 1 end] {
        if {[string first $prefix [lindex $row 0]] == 0} {
            if {![regexp {([0-9]+(\.[0-9]+)?) (ns|um)} [lindex $row 1] -> value]} {
                give_up "unparsed limit '[lindex $row 1]' of '[lindex $row 0]'"
            }
            dict set limits $key $value
        }
    }
    if {![dict exists $limits $key]} {
        give_up "the plan's table of limits has no row '$prefix'"
    }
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
# regional gate starts its gated branch, and the other loads of the net that
# feeds the gate start that tap's ungated branch. An ungated sink reached
# before any tap belongs to the nearest planned tap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set roots {
    clk_core u_mux_core.u_cell
    clk_cfg  u_mux_cfg.u_cell
    clk_fec  u_mux_fec.u_cell
}

set tap_of_gate {}
dict for {tap gate} $gate_of {
    set inst [$block findInst $gate.u_cell]
    if {$inst eq "NULL"} {
        give_up "clock gate $gate not found"
    }
    dict set tap_of_gate [$inst getName] $tap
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

proc is_gate {inst pin} {
    return [expr {[string match sg13g2_*gcp_* [[$inst getMaster] getName]] && $pin eq "CLK"}]
}

# The tree builder's dummy loads drive no net and end the walk, and antenna
# diodes are no sinks.
proc walk {net tree branch} {
    global sinks others tap_of_gate
    if {$net eq "NULL"} {
        return
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_gate $inst [[$iterm getMTerm] getName]] && [dict exists $tap_of_gate [$inst getName]]} {
            set branch "ungated [dict get $tap_of_gate [$inst getName]]"
        }
    }
    foreach iterm $loads {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set name   "[$inst getName]/$pin"
        if {[is_gate $inst $pin]} {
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
foreach sink $sinks {
    lassign $sink tree kind name branch
    if {$kind eq "gate" && ![dict exists $tap_of_gate [lindex [split $name /] 0]]} {
        give_up "clock gate $name is not in the plan"
    }
}

proc centre_of {name} {
    global block dbu
    set box [[$block findInst [lindex [split $name /] 0]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest_tap {name} {
    global plan core_left core_bottom
    lassign [centre_of $name] x y
    set best ""
    dict for {tap entry} $plan {
        set distance [expr {abs($x - $core_left - [dict get $entry x]) + abs($y - $core_bottom - [dict get $entry y])}]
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
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
        [lindex $sorted end] [llength $values]]
}

proc format_stats {values} {
    if {![llength $values]} {
        return [format "%6s %6s %6s %5s" - - - 0]
    }
    return [format "%6.3f %6.3f %6.3f %5d" {*}$values]
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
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

say "trunk report: $database, mode $mode, parasitics $parasitics, plan $plan_file"
say "late rising arrival in ns, 5% derate included"

# Tap places
say ""
say [format "%-6s %-20s %-20s %9s" Tap "Planned (core um)" "Gate (core um)" Distance]
dict for {tap entry} $plan {
    lassign [centre_of [dict get $gate_of $tap].u_cell] x y
    set x [expr {$x - $core_left}]
    set y [expr {$y - $core_bottom}]
    set distance [expr {abs($x - [dict get $entry x]) + abs($y - [dict get $entry y])}]
    say [format "%-6s (%7.1f, %7.1f)   (%7.1f, %7.1f)   %6.1f um" $tap [dict get $entry x] [dict get $entry y] $x $y $distance]
    if {$distance > [dict get $limits place]} {
        fault [format "%s gate %.1f um from its planned point, limit %.0f um" $tap $distance [dict get $limits place]]
    }
}

set figures {}
if {$mode eq "func"} {
    set clock_of {clk_core clk_core clk_cfg clk_cfg clk_fec clk_fec}
} else {
    set clock_of {clk_core scan_clk clk_cfg scan_clk clk_fec scan_clk}
}

foreach corner $corners {
    # Arrivals by tree, tap and kind
    array unset leaves
    array unset tap_latency
    foreach sink $sinks {
        lassign $sink tree kind name branch
        if {$kind eq "latch"} {
            continue
        }
        set value [arrival $name [dict get $clock_of $tree] $corner]
        if {$kind eq "gate"} {
            set tap_latency([dict get $tap_of_gate [lindex [split $name /] 0]]) $value
            continue
        }
        lappend leaves($tree,leaf) $value
        if {$tree ne "clk_core"} {
            continue
        }
        if {$kind eq "flop"} {
            lappend leaves(clk_core,flop) $value
        }
        if {[dict exists $tap_of_gate $branch]} {
            set tap [dict get $tap_of_gate $branch]
            set group $kind
        } else {
            set tap [expr {[llength $branch] == 2 ? [lindex $branch 1] : [nearest_tap $name]}]
            set group ungated_$kind
        }
        lappend leaves($tap,$group) $value
        if {$kind eq "flop"} {
            lappend leaves($tap,all_flop) $value
        }
    }

    say ""
    say "Corner $corner"
    say [format "%-6s %7s   %-25s   %-25s   %-25s" Tap Latency \
        "Gated flops min mean max n" "Ungated flops min mean max" "SRAM pins min mean max n"]
    dict for {tap entry} $plan {
        foreach group {flop ungated_flop sram ungated_sram all_flop} {
            if {![info exists leaves($tap,$group)]} {
                set leaves($tap,$group) {}
            }
        }
        if {[llength $leaves($tap,ungated_sram)]} {
            fault "$tap has [llength $leaves($tap,ungated_sram)] SRAM clock pins outside its gate"
        }
        if {![info exists tap_latency($tap)]} {
            give_up "no arrival at the gate of $tap"
        }
        set flops [statistics $leaves($tap,all_flop)]
        set srams [statistics $leaves($tap,sram)]
        say [format "%-6s %7.3f   %s   %s   %s" $tap $tap_latency($tap) [format_stats [statistics $leaves($tap,flop)]] \
            [format_stats [statistics $leaves($tap,ungated_flop)]] [format_stats $srams]]

        # The plan's latencies hold at the slow corner in the functional mode.
        if {$mode ne "func" || $corner ne "slow"} {
            continue
        }
        set offset [expr {$tap_latency($tap) - [dict get $entry latency]}]
        if {abs($offset) > [dict get $limits tap]} {
            fault [format "%s tap latency %.3f ns, plan %.2f +/- %.2f" $tap $tap_latency($tap) \
                [dict get $entry latency] [dict get $limits tap]]
        }
        lassign [dict get $entry flop] centre width
        if {![llength $flops]} {
            fault "$tap has no flop leaves"
        } else {
            lassign $flops low mean high
            if {$low < $centre - $width - 1e-6 || $high > $centre + $width + 1e-6} {
                fault [format "%s flop leaves %.3f to %.3f ns, plan %.2f +/- %.2f" $tap $low $high $centre $width]
            }
        }
        if {[llength [dict get $entry sram]] != [expr {[llength $srams] ? 2 : 0}]} {
            fault "$tap has [lindex $srams 3] SRAM clock pins, the plan [expr {[llength [dict get $entry sram]] ? "some" : "none"}]"
        } elseif {[llength $srams]} {
            lassign [dict get $entry sram] centre width
            lassign $srams low mean high
            if {$low < $centre - $width - 1e-6 || $high > $centre + $width + 1e-6} {
                fault [format "%s SRAM pins %.3f to %.3f ns, plan %.2f +/- %.2f" $tap $low $high $centre $width]
            }
        }
        dict set figures ${tap}_tap [format %.3f $tap_latency($tap)]
    }

    say ""
    say [format "%-9s %-25s %7s" Tree "Leaves min mean max n" Skew]
    set judged {clk_core clk_cfg clk_fec}
    if {$mode eq "scan_shift"} {
        foreach tree {clk_core clk_cfg clk_fec} {
            lappend leaves(scan_clk,leaf) {*}$leaves($tree,leaf)
        }
        lappend judged scan_clk
    }
    foreach tree $judged {
        if {![info exists leaves($tree,leaf)] || ![llength $leaves($tree,leaf)]} {
            give_up "no leaves found in $tree"
        }
        lassign [statistics $leaves($tree,leaf)] low mean high
        set skew [expr {$high - $low}]
        say [format "%-9s %s %7.3f" $tree [format_stats [statistics $leaves($tree,leaf)]] $skew]
        if {$mode eq "func" && $tree eq "clk_core"} {
            dict set figures clk_core_skew_$corner [format %.3f $skew]
            dict set figures clk_core_insertion_$corner [format %.3f $high]
            if {$skew > [dict get $limits skew]} {
                fault [format "clk_core skew %.3f ns at %s, limit %.1f" $skew $corner [dict get $limits skew]]
            }
            if {$high > [dict get $limits insertion]} {
                fault [format "clk_core insertion %.3f ns at %s, limit %.1f" $high $corner [dict get $limits insertion]]
            }
        }
        if {$mode eq "func" && $tree eq "clk_fec" && $skew > [dict get $limits skew]} {
            fault [format "clk_fec skew %.3f ns at %s, limit %.1f" $skew $corner [dict get $limits skew]]
        }
        # In scan_shift one clock drives every tree, so only its whole spread counts.
        if {$tree eq "scan_clk"} {
            dict set figures scan_clk_skew_$corner [format %.3f $skew]
            if {$skew > [dict get $limits scan]} {
                fault [format "scan_clk skew %.3f ns at %s, limit %.1f" $skew $corner [dict get $limits scan]]
            }
        }
    }

    # clk_cfg is held to the mean of the clk_core flops, whose paths it meets.
    if {$mode eq "func"} {
        lassign [statistics $leaves(clk_core,flop)] low core_mean
        lassign [statistics $leaves(clk_cfg,leaf)] cfg_low cfg_mean cfg_high
        set offset [expr {max(abs($cfg_low - $core_mean), abs($cfg_high - $core_mean))}]
        say [format "clk_cfg leaves %.3f to %.3f ns against the clk_core flop mean %.3f ns: %.3f ns" \
            $cfg_low $cfg_high $core_mean $offset]
        dict set figures clk_cfg_offset_$corner [format %.3f $offset]
        if {$offset > [dict get $limits cfg]} {
            fault [format "clk_cfg leaves %.3f ns from the clk_core flop mean at %s, limit %.1f" \
                $offset $corner [dict get $limits cfg]]
        }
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
