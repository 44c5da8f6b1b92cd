# ============================================================================
# idle_ratio.tcl : standard-cell power of two activity files
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

proc give_up {text} {
    puts "CHECK idle_ratio FAIL $text"
    exit 1
}

foreach name {POWER_DB POWER_WORKLOAD POWER_IDLE POWER_SCOPE} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set database $::env(POWER_DB)
foreach file [list $database $::env(POWER_WORKLOAD) $::env(POWER_IDLE)] {
    if {![file exists $file]} {
        give_up "missing $file"
    }
}

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
foreach lib [corner_libs typ] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file exists $::env(POWER_SPEF)]} {
        give_up "missing $::env(POWER_SPEF)"
    }
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted ($::env(POWER_SPEF))"
} else {
    # The loader defines the slow and fast corners when it is sourced, so
    # only its procedure for the kit's wire values is taken from it.
    set handle [open flow/load.tcl]
    set loader [read $handle]
    close $handle
    set start [string first "proc set_kit_rc" $loader]
    if {$start < 0} {
        give_up "no set_kit_rc in flow/load.tcl"
    }
    set command ""
    foreach line [split [string range $loader $start end] "\n"] {
        append command $line "\n"
        if {[info complete $command]} {
            break
        }
    }
    eval $command
    set_kit_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Power of each activity file
# ----------------------------------------------------------------------------
# Standard-cell power is the total less the macros. The pins that the
# activity file left out are listed beside it.
proc cell_power {name file} {
    read_saif -scope $::env(POWER_SCOPE) $file
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
        || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
        give_up "no annotation count for $file"
    }
    set handle [open [file rootname $file].unannotated.txt w]
    puts $handle $annotation
    close $handle
    puts "ANNOTATION $name $annotated of [expr {$annotated + $missing}] pins"
    sta::redirect_string_begin
    set status [catch {report_power -digits 6} message]
    set text [sta::redirect_string_end]
    if {$status} {
        give_up "report_power failed: $message"
    }
    puts $text
    foreach group {Total Macro} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value($group)]} {
            give_up "no $group power in the report of $file"
        }
    }
    return [expr {$value(Total) - $value(Macro)}]
}

puts "idle_ratio: $database, parasitics $parasitics"
set workload [cell_power workload $::env(POWER_WORKLOAD)]
set idle     [cell_power idle $::env(POWER_IDLE)]
if {$workload <= 0} {
    give_up "no workload power"
}
puts [format "POWER workload %.4f mW idle %.4f mW ratio %.2f %%" \
    [expr {$workload * 1e3}] [expr {$idle * 1e3}] [expr {100 * $idle / $workload}]]
