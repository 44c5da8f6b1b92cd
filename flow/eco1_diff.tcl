# ============================================================================
# eco1_diff.tcl : registers that ECO 1 adds or changes
# ============================================================================

yosys -import
source flow/settings.tcl

set start_dir build/natoma_bdm
if {[info exists ::env(ECO1_START_DIR)]} {
    set start_dir $::env(ECO1_START_DIR)
}
set base_netlist $start_dir/synth.v
set eco_netlist  $build_dir/synth.v
set changes_file $report_dir/eco1_changes.txt
foreach file [list $base_netlist $eco_netlist] {
    if {![file exists $file]} {
        error "eco1_diff: missing $file"
    }
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Logic cells keep their function and are flattened away. Flops, latches and
# macros stay boxes, so that each instance's pins become ports of the design
# below, named after the instance.
set slow_libs [corner_libs slow]
read_liberty -ignore_miss_func [lindex $slow_libs 0]
foreach lib [lrange $slow_libs 1 end] {
    read_liberty -lib $lib
}
set sequential {}
foreach item [split [tee -q -s result.string select -list t:\$_*DFF* t:\$_*DLATCH* t:\$_*SR_*] "\n"] {
    set module [lindex [split $item /] 0]
    if {$module ne "" && [lsearch -exact $sequential $module] < 0} {
        lappend sequential $module
    }
}
blackbox {*}$sequential

# ----------------------------------------------------------------------------
# Both netlists, cut at every register
# ----------------------------------------------------------------------------
read_verilog $base_netlist
yosys rename $design_name base
read_verilog $eco_netlist
yosys rename $design_name eco
flatten base eco
opt_clean base eco
expose -evert base/c:* eco/c:*
yosys rename -hide base/w:* base/x:* %d eco/w:* eco/x:* %d

proc port_names {module selection} {
    set names {}
    foreach item [split [tee -q -s result.string select -list $module/$selection] "\n"] {
        if {$item ne ""} {
            lappend names [string range $item [string length $module/] end]
        }
    }
    return [lsort $names]
}

# A register in one netlist only has ports in that one alone. Its outputs
# become free inputs of the other, and its inputs are not compared.
set only(base) {}
set only(eco)  {}
foreach module {base eco} {
    set ports($module)  [port_names $module x:*]
    set inputs($module) [port_names $module i:*]
}
foreach {module other} {base eco eco base} {
    foreach port $ports($module) {
        if {[lsearch -exact -sorted $ports($other) $port] >= 0} {
            continue
        }
        set instance [string range $port 0 [expr {[string last . $port] - 1}]]
        if {$instance ne "" && [lsearch -exact $only($module) $instance] < 0} {
            lappend only($module) $instance
        }
        if {[lsearch -exact -sorted $inputs($module) $port] >= 0} {
            add -input $port 1 $other
        } else {
            delete -port $module/x:[string map {[ ? ] ?} $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# SAT sweeping in ABC merges the logic that both netlists compute alike, so
# that the proof is left with the cones that differ. Proving every register
# cone one by one took over half an hour.
equiv_make base eco equiv
abc -g AND -script "+strash;&get -n;&fraig -x;&put;map" equiv
opt_clean equiv
opt_merge equiv
opt_clean equiv
equiv_simple -short equiv
set status [tee -q -s result.string equiv_status equiv]

set changed {}
foreach line [split $status "\n"] {
    if {![regexp {Unproven \$equiv \S+: \\(\S+)_gold( \[([0-9]+)\])?} $line -> name - bit]} {
        continue
    }
    if {[string first . $name] >= 0} {
        set dot [string last . $name]
        lappend changed [list changed [string range $name 0 [expr {$dot - 1}]] [string range $name [expr {$dot + 1}] end]]
    } elseif {$bit ne ""} {
        lappend changed [list output "$name\[$bit\]" -]
    } else {
        lappend changed [list output $name -]
    }
}
if {![regexp {Found ([0-9]+) \$equiv cells} $status -> compared]} {
    error "eco1_diff: no equivalence status"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $changes_file w]
puts $handle [format "%-8s %-44s %s" Kind Instance Pin]
foreach instance [lsort -dictionary $only(eco)] {
    puts $handle [format "%-8s %-44s %s" new $instance -]
}
foreach instance [lsort -dictionary $only(base)] {
    puts $handle [format "%-8s %-44s %s" removed $instance -]
}
foreach entry [lsort -dictionary -index 1 $changed] {
    puts $handle [format "%-8s %-44s %s" {*}$entry]
}
close $handle
puts "eco1_diff: $compared points compared, [llength $only(eco)] new registers,\
    [llength $only(base)] removed, [llength $changed] changed pins or outputs"
