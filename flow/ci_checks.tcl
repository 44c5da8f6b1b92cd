# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

source flow/load.tcl

# One mode per session, because a second constraint file would add to the
# first rather than replace it.
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
} else {
    set mode func
}
read_db $build_dir/global_place.odb
set_kit_rc
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_scan_shift}]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
    lappend faults "check_setup found unclocked objects, loops or clock faults"
}

# A reset pin is an asynchronous input without a launch clock, bounded by
# set_max_delay into the first stage of each of its synchronizers, so the
# timer lists those D pins as unconstrained. They pass only with that bound
# from a reset pin; every other unconstrained endpoint is a fault.
sta::redirect_string_begin
set endpoints_clean [check_setup -verbose -unconstrained_endpoints]
set listing [sta::redirect_string_end]
puts -nonewline $listing
if {!$endpoints_clean} {
    set bounded 0
    foreach line [split $listing "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Warning:*" $pin]} {
            continue
        }
        sta::redirect_string_begin
        report_checks -path_delay max -to [get_pins $pin]
        set path [sta::redirect_string_end]
        if {[string match {u_rsync_*.stage1_q_reg/D} $pin]
                && [regexp {Startpoint: rst_[a-z]+_n \(input port\)} $path]
                && [regexp {max_delay} $path]} {
            incr bounded
        } else {
            lappend faults "unconstrained endpoint $pin"
        }
    }
    puts "ci_checks: $bounded reset synchronizer inputs bounded by their reset pin's maximum delay"
}
report_checks -unconstrained -path_delay max -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
if {$mode ne "func"} {
    if {[llength $faults]} {
        error "ci_checks: $mode: [join $faults {, }]"
    }
    puts "ci_checks: $mode constraints pass"
    exit 0
}

set core    [$block getCoreArea]
set grid    [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set site    [expr {round($site_width * $dbu)}]
set row     [expr {round($row_height * $dbu)}]
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    lappend faults "expected 10 macros, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend faults "$name is turned [$inst getOrient], its pins no longer face the channel"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
        lappend faults "$name is off the site and row grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr loose
            if {$loose <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$loose} {
    lappend faults "$loose supply pins are not on their supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL: $fault"
    }
    error "ci_checks: [llength $faults] faults"
}
puts "ci_checks: constraints, macros and supplies pass"
