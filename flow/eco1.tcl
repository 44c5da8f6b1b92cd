# ============================================================================
# eco1.tcl : ECO 1 netlist change on the released block
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
source flow/channels.tcl
source flow/eco1_procs.tcl

set start_dir build/natoma_bdm
if {[info exists ::env(ECO1_START_DIR)]} {
    set start_dir $::env(ECO1_START_DIR)
}
set eco_netlist  $build_dir/synth.v
set changes_file $report_dir/eco1_changes.txt
set matches_file $report_dir/eco1_matches.txt
foreach file [list $start_dir/final.odb $start_dir/reports/scan_chains.txt $eco_netlist $changes_file $matches_file] {
    if {![file exists $file]} {
        error "eco1: missing $file"
    }
}

read_db $start_dir/final.odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_use $place_dont_use
limit_slew

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Placement sets the estimate for the nets that change, and sign-off's
# extraction of the start holds for every other net.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
take_snapshot
set spef_prefix $start_dir/final

# ----------------------------------------------------------------------------
# Incremental route from here on
# ----------------------------------------------------------------------------
remove_fillers
start_incremental_route

# ----------------------------------------------------------------------------
# Synthesized netlist of the change
# ----------------------------------------------------------------------------
# Nets are keyed by their Verilog name as written, an escaped name keeping
# its backslash. Concatenations only reach macro pins and are skipped.
proc netlist_key {expression} {
    set expression [string trim $expression]
    if {$expression eq "" || [string index $expression 0] eq "\{"} {
        return ""
    }
    return $expression
}

proc database_name {name} {
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return [string map {[ \\[ ] \\]} $name]
}

array set io_of {}
proc pin_direction {master pin} {
    global db io_of
    if {![info exists io_of($master,$pin)]} {
        set mterm [[$db findMaster $master] findMTerm $pin]
        set io_of($master,$pin) [expr {$mterm eq "NULL" ? "NONE" : [$mterm getIoType]}]
    }
    return $io_of($master,$pin)
}

array set eco_master {}
array set eco_pins   {}
array set eco_driver {}
array set eco_loads  {}
array set eco_alias  {}
set handle [open $eco_netlist]
set current ""
while {[gets $handle line] >= 0} {
    if {$current ne ""} {
        if {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin expression]} {
            set key [netlist_key $expression]
            if {$key ne ""} {
                lappend eco_pins($current) $pin $key
            }
        } elseif {[string trim $line] eq ");"} {
            set current ""
        }
        continue
    }
    if {[regexp {^  (sg13g2_\w+|RM_\w+) (\\\S+|\S+) +\($} $line -> master name]} {
        set current $name
        set eco_master($current) $master
        set eco_pins($current) {}
    } elseif {[regexp {^  input (\[([0-9]+):([0-9]+)\] )?(\S+);} $line -> - high low port]} {
        if {$high eq ""} {
            set eco_driver($port) [list "" $port]
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                set eco_driver($port\[$bit\]) [list "" $port]
            }
        }
    } elseif {[regexp {^  assign (\S+) = (\S+);$} $line -> target source]} {
        set eco_alias($target) $source
    }
}
close $handle

foreach name [array names eco_master] {
    foreach {pin key} $eco_pins($name) {
        switch [pin_direction $eco_master($name) $pin] {
            OUTPUT  { set eco_driver($key) [list $name $pin] }
            INPUT   { lappend eco_loads($key) [list $name $pin] }
        }
    }
}
puts "eco1: [array size eco_master] cells read from $eco_netlist"

proc eco_pin_key {name pin} {
    global eco_pins
    foreach {candidate key} $eco_pins($name) {
        if {$candidate eq $pin} {
            return $key
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# New and changed registers
# ----------------------------------------------------------------------------
# Yosys writes a name with special characters escaped, others plain.
proc eco_instance {name} {
    global eco_master
    if {[info exists eco_master(\\$name)]} {
        return "\\$name"
    }
    if {![info exists eco_master($name)]} {
        error "eco1: register $name is not in the new netlist"
    }
    return $name
}

set new_registers {}
set changed_pins  {}
set changed_ports {}
set handle [open $changes_file]
gets $handle
while {[gets $handle line] >= 0} {
    lassign $line kind name pin
    switch $kind {
        new     { lappend new_registers [eco_instance $name] }
        changed { lappend changed_pins [list [eco_instance $name] $pin] }
        output  { lappend changed_ports $name }
        removed { error "eco1: register $name is removed by the change, which this script does not handle" }
    }
}
close $handle
foreach entry $changed_pins {
    if {[lindex $entry 1] eq "CLK"} {
        error "eco1: the clock of [lindex $entry 0] changes, which this script does not handle"
    }
}

array set is_new {}
foreach name $new_registers {
    set is_new($name) 1
}
array set is_changed {}
foreach entry $changed_pins {
    set is_changed([join $entry /]) 1
}

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------
# A net of the new netlist is found in the database, or copied with its
# driver. Port inputs are taken behind their input buffer. A register or
# macro output is the database net on the same pin, since register names
# match. A net of logic that also reaches an unchanged register pin is that
# pin's net in the database, where the repair has already buffered it (the
# resets). Only the rest of the cone is copied. Each tie gets a cell of its
# own beside its load, as in the start.
set serial 0
array set mapped {}
array set sources_of {}
array set new_loads {}
set new_cells {}

proc new_net {} {
    global block serial
    return [odb::dbNet_create $block eco1_net_[incr serial]]
}

proc port_signal {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst]
        }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm X] getNet]
    }
    return $net
}

# A net and the nets that buffers repeat it on.
proc buffered_nets {net} {
    set found [list $net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
                lappend found {*}[buffered_nets $output]
            }
        }
    }
    return $found
}

proc known_register {name} {
    global block is_new
    if {[info exists is_new($name)]} {
        return NULL
    }
    set inst [$block findInst [database_name $name]]
    if {$inst ne "NULL" && ([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock])} {
        return $inst
    }
    return NULL
}

proc tie_value {master} {
    global tie_high tie_low
    if {$master eq [lindex $tie_high 0]} {
        return 1
    }
    if {$master eq [lindex $tie_low 0]} {
        return 0
    }
    return ""
}

# Returns {net NET} or {tie VALUE}.
proc eco_source {key} {
    global mapped eco_driver eco_loads eco_master eco_alias is_changed sources_of
    if {[info exists mapped($key)]} {
        return $mapped($key)
    }
    if {[info exists eco_alias($key)] && ![info exists eco_driver($key)]} {
        set mapped($key) [eco_source $eco_alias($key)]
        return $mapped($key)
    }
    if {![info exists eco_driver($key)]} {
        error "eco1: net $key has no driver in the new netlist"
    }
    lassign $eco_driver($key) name pin
    if {$name eq ""} {
        set net [port_signal $key]
        set sources_of($key) [buffered_nets $net]
        set mapped($key) [list net $net]
        return $mapped($key)
    }
    set master $eco_master($name)
    set known [known_register $name]
    if {$known ne "NULL"} {
        set net [[$known findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco1: [$known getName]/$pin is not connected in the start"
        }
        set sources_of($key) [buffered_nets $net]
        set mapped($key) [list net $net]
        return $mapped($key)
    }
    set value [tie_value $master]
    if {$value ne ""} {
        set mapped($key) [list tie $value]
        return $mapped($key)
    }
    set anchors {}
    if {[info exists eco_loads($key)]} {
        foreach load $eco_loads($key) {
            lassign $load load_name load_pin
            set inst [known_register $load_name]
            if {$inst ne "NULL" && $load_pin ne "CLK" && ![info exists is_changed($load_name/$load_pin)]} {
                lappend anchors [$inst findITerm $load_pin]
            }
        }
    }
    if {[llength $anchors] > 0} {
        set nets {}
        foreach anchor $anchors {
            if {[lsearch -exact $nets [$anchor getNet]] < 0} {
                lappend nets [$anchor getNet]
            }
        }
        set sources_of($key) $nets
        set mapped($key) [list net [lindex $nets 0]]
        return $mapped($key)
    }
    set net [start_match_net $name $pin]
    if {$net ne "NULL"} {
        set sources_of($key) [buffered_nets $net]
        set mapped($key) [list net $net]
        return $mapped($key)
    }
    return [copy_gate $name]
}

# A net of the cone that flow/eco1_match.py proved equal to a start net is
# taken from the start's gate, which keeps its name through the flow's
# repairs (sizing, buffering and cloning keep a gate's function). A gate that
# the flow removed leaves the net to be copied.
array set start_match {}
set handle [open $matches_file]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4} {
        error "eco1: unparsed line in $matches_file: $line"
    }
    lassign $line eco_name eco_pin start_name start_pin
    set start_match($eco_name/$eco_pin) [list $start_name $start_pin]
}
close $handle
puts "eco1: [array size start_match] proved start nets read from $matches_file"
set start_taken 0
set start_missing 0

proc start_match_net {name pin} {
    global block start_match start_taken start_missing
    set plain [expr {[string index $name 0] eq "\\" ? [string range $name 1 end] : $name}]
    if {![info exists start_match($plain/$pin)]} {
        return NULL
    }
    lassign $start_match($plain/$pin) start_name start_pin
    set inst [$block findInst [database_name $start_name]]
    if {$inst eq "NULL" || [$inst findITerm $start_pin] eq "NULL" || [[$inst findITerm $start_pin] getNet] eq "NULL"} {
        incr start_missing
        return NULL
    }
    incr start_taken
    return [[$inst findITerm $start_pin] getNet]
}

proc connect_input {term key} {
    global block db serial tie_high tie_low new_cells new_loads
    lassign [eco_source $key] kind value
    if {$kind eq "net"} {
        $term connect $value
        lappend new_loads($key) $term
        return
    }
    set tie [expr {$value ? $tie_high : $tie_low}]
    set cell [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] eco1_tie_[incr serial]]
    set net [new_net]
    [$cell findITerm [lindex $tie 1]] connect $net
    $term connect $net
    lappend new_cells $cell
}

proc copy_gate {name} {
    global block db serial eco_master eco_pins mapped new_cells
    set master $eco_master($name)
    set cell [odb::dbInst_create $block [$db findMaster $master] eco1_cell_[incr serial]]
    lappend new_cells $cell
    set result ""
    foreach {pin key} $eco_pins($name) {
        if {[pin_direction $master $pin] eq "OUTPUT"} {
            set net [new_net]
            [$cell findITerm $pin] connect $net
            set mapped($key) [list net $net]
            if {$result eq ""} {
                set result $mapped($key)
            }
        }
    }
    foreach {pin key} $eco_pins($name) {
        if {[pin_direction $master $pin] eq "INPUT"} {
            connect_input [$cell findITerm $pin] $key
        }
    }
    return $result
}

# New registers take the scan twin of their flop, as the scan step gives the
# others, and their outputs are mapped before any cone is copied.
array set twin $scan_twins
array set eco_name_of {}
set new_flops {}
foreach name [lsort -dictionary $new_registers] {
    set master $eco_master($name)
    if {[info exists twin($master)]} {
        set master $twin($master)
    }
    set flop [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
    lappend new_flops $flop
    set eco_name_of([$flop getName]) $name
    foreach {pin key} $eco_pins($name) {
        if {[pin_direction $eco_master($name) $pin] eq "OUTPUT"} {
            set net [new_net]
            [$flop findITerm $pin] connect $net
            set mapped($key) [list net $net]
        }
    }
}

set old_nets {}
foreach name [lsort -dictionary $new_registers] {
    set flop [$block findInst [database_name $name]]
    foreach {pin key} $eco_pins($name) {
        if {$pin ne "CLK" && [pin_direction $eco_master($name) $pin] eq "INPUT"} {
            connect_input [$flop findITerm $pin] $key
        }
    }
}
foreach entry $changed_pins {
    lassign $entry name pin
    set term [[$block findInst [database_name $name]] findITerm $pin]
    lappend old_nets [$term getNet]
    $term disconnect
    connect_input $term [eco_pin_key $name $pin]
}

# A changed output takes its new source in front of its output buffer.
foreach port $changed_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lappend old_nets $net
    set driver [$net getFirstOutput]
    set key $port
    while {[info exists eco_alias($key)] && ![info exists eco_driver($key)]} {
        set key $eco_alias($key)
    }
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set term [[$driver getInst] findITerm A]
        lappend old_nets [$term getNet]
        $term disconnect
        connect_input $term $key
    } else {
        lassign [eco_source $key] kind value
        if {$kind ne "net"} {
            error "eco1: constant output $port is not handled"
        }
        $bterm disconnect
        $bterm connect $value
    }
}
set new_register_names [lmap flop $new_flops {$flop getName}]
puts [format "eco1: %d registers added, %d pins and %d outputs changed, %d cells copied" \
    [llength $new_flops] [llength $changed_pins] [llength $changed_ports] [llength $new_cells]]
puts "eco1: $start_taken nets taken from proved start gates, $start_missing proved gates not in the start database"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A start net taken by the copy can have buffered branches in the dead
# logic, so each signal's source nets are held by name across the removal
# and found again after it.
array set source_names {}
foreach key [array names sources_of] {
    set source_names($key) [lmap net $sources_of($key) {$net getName}]
}
# Cells of the start whose outputs no longer reach a pin go, with their
# antenna diodes, back to the registers and ports that fed them.
set removed_cells {}
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[live_loads $net] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match eco1_* [$inst getName]]} {
        continue
    }
    set outputs {}
    set inputs {}
    set live 0
    foreach term [$inst getITerms] {
        set other [$term getNet]
        if {$other eq "NULL" || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isOutputSignal]} {
            lappend outputs $other
            incr live [live_loads $other]
        } else {
            lappend inputs $other
        }
    }
    if {$live > 0} {
        continue
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach other $outputs {
        foreach term [$other getITerms] {
            lappend removed_cells [[$term getInst] getName]
            odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $other
    }
    lappend pending {*}$inputs
}
puts "eco1: [llength $removed_cells] cells of the start removed"
set sources_lost 0
foreach key [array names source_names] {
    set nets {}
    foreach name $source_names($key) {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            incr sources_lost
            continue
        }
        lappend nets $net
    }
    if {[llength $nets] == 0} {
        error "eco1: every source net of $key was removed with the dead logic"
    }
    set sources_of($key) $nets
}
puts "eco1: $sources_lost buffered source nets went with the dead logic"
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, repeated so
# that chains of new cells settle between their fixed ends. Clock, scan and
# wide nets do not pull. The legalizer then finds free sites for the new
# cells alone, every start cell locked.
set movable [concat $new_flops $new_cells]
array set is_movable {}
foreach inst $movable {
    set is_movable([$inst getName]) 1
}

proc neighbour_mean {inst wide} {
    global is_movable position
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {SCD SCE}
                || ([llength [$net getITerms]] > 16 && !$wide)} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [is_antenna $neighbour]} {
                continue
            }
            if {[info exists is_movable([$neighbour getName])]} {
                if {![info exists position([$neighbour getName])]} {
                    continue
                }
                lassign $position([$neighbour getName]) x y
            } else {
                lassign [centre_of $neighbour] x y
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Cells with only wide nets are placed by those.
array set position {}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $movable {
        set point [neighbour_mean $inst 0]
        if {[llength $point] == 0 && ![info exists position([$inst getName])]} {
            set point [neighbour_mean $inst 1]
        }
        if {[llength $point] > 0} {
            set position([$inst getName]) $point
        }
    }
}
foreach inst $movable {
    if {![info exists position([$inst getName])]} {
        error "eco1: no placed neighbour for [$inst getName]"
    }
    lassign $position([$inst getName]) x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

legalize_new

# Each new load of a signal of the start moves to the nearest net that
# carries it, buffered copies and nets of other registers' pins included,
# whose fanout has room. The start's nets then gain one load here and there
# rather than many on one net, which the repair could only split by moving
# the start's own loads.
set fanout_limit 8
proc net_box {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [centre_of [$term getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

set moved_loads 0
foreach key [lsort [array names sources_of]] {
    if {![info exists new_loads($key)]} {
        continue
    }
    foreach term $new_loads($key) {
        lassign [centre_of [$term getInst]] x y
        set best ""
        set best_full ""
        foreach net $sources_of($key) {
            set loads [live_loads $net]
            if {[$term getNet] eq $net} {
                incr loads -1
            }
            set distance [box_distance [net_box $net] $x $y]
            if {$loads < $fanout_limit && ($best eq "" || $distance < $best_distance)} {
                set best $net
                set best_distance $distance
            }
            if {$best_full eq "" || $distance < $full_distance} {
                set best_full $net
                set full_distance $distance
            }
        }
        if {$best eq ""} {
            set best $best_full
        }
        if {$best ne [$term getNet]} {
            $term disconnect
            $term connect $best
            incr moved_loads
        }
    }
}
puts "eco1: $moved_loads loads moved to the nearest net of their signal with room"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# A new flop joins the chain segment of its own clock tree, the tree of the
# unchanged flops on its clock net in the new netlist. It goes where the
# stitch's order (bands of 50 um, serpentine) puts it, between two flops of
# that segment, so that it is never a chain's end and never next to a lockup
# latch. A synchronizer's first stage keeps its second stage behind it.
set chain_rows {}
set handle [open $start_dir/reports/scan_chains.txt]
gets $handle
while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> chain index tree name]} {
        lappend chain_rows [list $chain $index $tree $name]
    }
}
close $handle

array set tree_of {}
foreach row $chain_rows {
    set tree_of([lindex $row 3]) [lindex $row 2]
}

set band_height [expr {50.0 * $dbu}]
proc stitch_key {inst} {
    global band_height
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc key_before {a b} {
    return [expr {[lindex $a 0] < [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] < [lindex $b 1])}]
}

proc follows_stage {first second} {
    if {![string match {*.stage1_q*_reg} [$first getName]]} {
        return 0
    }
    return [expr {[[$second findITerm D] getNet] eq [[$first findITerm Q] getNet]}]
}

proc flop_tree {name} {
    global eco_pins eco_loads block tree_of
    set counts [dict create]
    foreach load $eco_loads([eco_pin_key $name CLK]) {
        lassign $load other pin
        set inst [known_register $other]
        if {$inst ne "NULL" && $pin eq "CLK" && [info exists tree_of([$inst getName])]} {
            dict incr counts $tree_of([$inst getName])
        }
    }
    if {[dict size $counts] == 0} {
        error "eco1: no scan tree found for $name"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

foreach name [lsort -dictionary $new_registers] {
    set flop [$block findInst [database_name $name]]
    set tree [flop_tree $name]

    # Segment of the tree that holds the flop nearest to the new one. A
    # lockup latch or a change of chain ends a segment.
    set segments {}
    set segment {}
    set segment_chain ""
    foreach row $chain_rows {
        lassign $row chain index row_tree row_name
        set member [expr {$index ne "-" && $row_tree eq $tree}]
        if {[llength $segment] > 0 && (!$member || $chain ne $segment_chain)} {
            lappend segments $segment
            set segment {}
        }
        if {$member} {
            lappend segment $row_name
            set segment_chain $chain
        }
    }
    if {[llength $segment] > 0} {
        lappend segments $segment
    }
    lassign [centre_of $flop] x y
    set best ""
    foreach candidate $segments {
        if {[llength $candidate] < 2} {
            continue
        }
        foreach member $candidate {
            lassign [centre_of [$block findInst $member]] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no chain segment of two or more flops in tree $tree for $name"
    }

    set members [lmap member $best {$block findInst $member}]
    set key [stitch_key $flop]
    set slot [expr {[llength $members] - 1}]
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[key_before $key [stitch_key [lindex $members $index]]]} {
            set slot $index
            break
        }
    }
    if {[follows_stage [lindex $members [expr {$slot - 1}]] [lindex $members $slot]]} {
        set slot [expr {$slot + 1 < [llength $members] ? $slot + 1 : $slot - 1}]
    }
    set before [lindex $members [expr {$slot - 1}]]
    set after  [lindex $members $slot]

    set shift_net [[$after findITerm SCD] getNet]
    [$flop findITerm SCD] connect $shift_net
    [$flop findITerm SCE] connect [[$before findITerm SCE] getNet]
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect [[$flop findITerm Q] getNet]

    set rows {}
    foreach row $chain_rows {
        if {[lindex $row 3] eq [$after getName]} {
            lappend rows [list [lindex $row 0] 0 $tree [$flop getName]]
        }
        lappend rows $row
    }
    set chain_rows $rows
    set tree_of([$flop getName]) $tree
    puts "eco1: [$flop getName] spliced into chain [lindex [lsearch -exact -inline -index 3 $chain_rows [$after getName]] 0]\
        between [$before getName] and [$after getName]"
}

set handle [open $report_dir/scan_chains.txt w]
puts $handle [format "%-6s %-6s %-20s %s" Chain Index Tree Instance]
set counts [dict create]
foreach row $chain_rows {
    lassign $row chain index tree name
    if {$index eq "-"} {
        puts $handle [format "%-6d %-6s %-20s %s" $chain - $tree $name]
    } else {
        dict incr counts $chain
        puts $handle [format "%-6d %-6d %-20s %s" $chain [expr {[dict get $counts $chain] - 1}] $tree $name]
    }
}
close $handle
puts "eco1: chain lengths [join [lmap {chain count} $counts {string cat $chain:$count}] { }]"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# A new flop joins a leaf of its own always-on tree, found through the
# unchanged flops on its clock net in the new netlist: the nearest leaf with
# room under the fanout limit whose sinks, the new one with them, stay
# within the leaf span, and whose buffer already reaches as far as the new
# flop. Without that last bound, a flop joined the enable register's leaf,
# whose buffer stands 0.5 mm from its one sink, and its clock pin came to
# 151 ps of slew at typical against sign-off's 150. Flops left over are
# clustered under new leaf
# buffers, each hung from a buffer one level above the leaves of that tree
# and padded by whole stages into the flop band. A new leaf on the tap's net
# would reach its flops about 1.5 ns early.
source flow/clock_eco.tcl
set clock_leaf_master sg13g2_buf_8
set clock_fanout      $cts_cluster_size
set clock_leaf_span   $clock_spine_span

proc sink_span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

proc leaf_points {leaf} {
    return [lmap term [clock_loads $leaf] {centre_of [$term getInst]}]
}

# Buffers above a leaf within its region's tree, nearest first, padding
# left out. The walk ends below the net that feeds the region's gate.
proc leaf_ancestors {leaf} {
    set found {}
    set cell $leaf
    while 1 {
        set driver [[[$cell findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
            break
        }
        set cell [$driver getInst]
        set feeds_gate 0
        foreach term [clock_loads $cell] {
            if {[clock_is_gate [$term getInst]]} {
                set feeds_gate 1
            }
        }
        if {$feeds_gate} {
            break
        }
        if {![clock_is_pad $cell]} {
            lappend found $cell
        }
    }
    return $found
}

# Leaf drivers of the unchanged flops on a flop's clock net. The clock
# gates on that net are not flops, and the arm in front of a gate is no leaf.
set scan_masters [lmap {plain scan} $scan_twins {set scan}]
proc flop_leaves {name} {
    global eco_loads scan_masters
    set leaves {}
    foreach load $eco_loads([eco_pin_key $name CLK]) {
        lassign $load other pin
        set inst [known_register $other]
        if {$inst eq "NULL" || $pin ne "CLK" || [[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $leaves [$driver getInst]] >= 0} {
            continue
        }
        set leaf [$driver getInst]
        if {[clock_is_buffer $leaf] && [clock_leaves $leaf] eq [list $leaf]} {
            lappend leaves $leaf
        }
    }
    return $leaves
}

set leftover [dict create]
set joined 0
foreach flop $new_flops {
    set name $eco_name_of([$flop getName])
    set leaves [flop_leaves $name]
    if {[llength $leaves] == 0} {
        error "eco1: no clock leaf found for [$flop getName]"
    }
    set point [centre_of $flop]
    set best ""
    foreach leaf $leaves {
        set points [leaf_points $leaf]
        if {[llength $points] >= $clock_fanout || [sink_span [concat $points [list $point]]] > $clock_leaf_span} {
            continue
        }
        lassign [centre_of $leaf] lx ly
        set distance [expr {abs($lx - [lindex $point 0]) + abs($ly - [lindex $point 1])}]
        set reach [tcl::mathfunc::max {*}[lmap sink $points {expr {abs($lx - [lindex $sink 0]) + abs($ly - [lindex $sink 1])}}]]
        if {$distance > $reach} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        [$flop findITerm CLK] connect [[clock_output $best] getNet]
        puts "eco1: [$flop getName] joins leaf [$best getName]"
        incr joined
    } else {
        dict set leftover $flop $leaves
    }
}

# Clusters of the flops left over, as the tree builder makes them: cut into
# as few parts as the fanout allows, along the longer side, and each part
# halved until it fits the span.
proc bisect {flops parts} {
    if {$parts <= 1} {
        return [list $flops]
    }
    set points [lmap flop $flops {centre_of $flop}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap item [lsort -real -index 0 [lmap flop $flops point $points {list [lindex $point $axis] $flop}]] \
        {lindex $item 1}]
    set lower [expr {$parts / 2}]
    set cut [expr {int(round([llength $sorted] * $lower / double($parts)))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
                   [bisect [lrange $sorted $cut end] [expr {$parts - $lower}]]]
}

proc fit_span {flops} {
    global clock_leaf_span
    if {[llength $flops] <= 1 || [sink_span [lmap flop $flops {centre_of $flop}]] <= $clock_leaf_span} {
        return [list $flops]
    }
    lassign [bisect $flops 2] lower upper
    return [concat [fit_span $lower] [fit_span $upper]]
}

proc clusters {flops} {
    global clock_fanout
    set found {}
    foreach part [bisect $flops [expr {int(ceil([llength $flops] / double($clock_fanout)))}]] {
        lappend found {*}[fit_span $part]
    }
    return $found
}

set new_leaves {}
array set parent_of {}
if {[dict size $leftover] > 0} {
    set index 0
    foreach cluster [clusters [dict keys $leftover]] {
        set points [lmap flop $cluster {centre_of $flop}]
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

        # The parent is a buffer of the tree of the leaf nearest to the
        # cluster, one level above the leaves where one has room, else the
        # lowest level above that has, and the nearest within its level.
        set nearest ""
        foreach flop $cluster {
            foreach leaf [dict get $leftover $flop] {
                lassign [centre_of $leaf] lx ly
                set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $leaf
                    set nearest_distance $distance
                }
            }
        }
        set top [lindex [leaf_ancestors $nearest] end]
        set parent ""
        foreach flop $cluster {
            foreach leaf [dict get $leftover $flop] {
                set ancestors [leaf_ancestors $leaf]
                if {[lindex $ancestors end] ne $top} {
                    continue
                }
                set level 0
                foreach candidate $ancestors {
                    incr level
                    if {[llength [clock_loads $candidate]] >= $clock_fanout} {
                        continue
                    }
                    lassign [centre_of $candidate] px py
                    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                    if {$parent eq "" || $level < $parent_level
                            || ($level == $parent_level && $distance < $parent_distance)} {
                        set parent $candidate
                        set parent_level $level
                        set parent_distance $distance
                    }
                }
            }
        }
        if {$parent eq ""} {
            error "eco1: no buffer of the tree above [$nearest getName] has room for a new leaf"
        }

        set name eco1_clock_leaf_$index
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set leaf [odb::dbInst_create $block [$db findMaster $clock_leaf_master] ${name}_buf]
        set master [$leaf getMaster]
        $leaf setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect [[clock_output $parent] getNet]
        [$leaf findITerm X] connect $net
        foreach flop $cluster {
            [$flop findITerm CLK] connect $net
        }
        lappend new_leaves $leaf
        set parent_of($leaf) $parent
        puts "eco1: new leaf [$leaf getName] under [$parent getName], level $parent_level, for [llength $cluster] flops"
        incr index
    }
}
puts "eco1: $joined new flops on existing leaves, [llength $new_leaves] new leaves"
global_connect

# Padding of each new leaf by whole stages: the nearest count first, then
# whole stages while a stage of room is left. The tree is padded above its
# second level, so a new leaf one level above the leaves usually needs
# none. The target is the mean of the other flops below the same parent in
# the same estimate, since the parent's net, which the new leaf changes, is
# estimated too and reads later than its extraction.
proc leaf_latest {leaf} {
    return [tcl::mathfunc::max {*}[lmap term [clock_loads $leaf] {clock_arrival $term}]]
}

proc leaf_target {leaf parent} {
    set own [clock_loads $leaf]
    set values {}
    foreach term [clock_sinks $parent] {
        if {[lsearch -exact $own $term] < 0 && ![[[$term getInst] getMaster] isBlock]} {
            lappend values [clock_arrival $term]
        }
    }
    if {[llength $values] == 0} {
        return $::clock_flop_latency
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {[llength $new_leaves] > 0} {
    legalize_new
    estimate_changed
    set step 0.12
    foreach leaf $new_leaves {
        for {set round 0} {$round < 3} {incr round} {
            set before [leaf_latest $leaf]
            set target [leaf_target $leaf $parent_of($leaf)]
            set count [clock_stages [expr {$target - $before}] $step $round]
            puts [format "eco1: leaf %s at %.3f ns, flops beside it at %.3f ns, round %d, %d stages" [$leaf getName] \
                $before $target $round $count]
            if {$count == 0} {
                break
            }
            clock_pad_input $leaf $count
            legalize_new
            estimate_changed
            set step [expr {max(0.05, ([leaf_latest $leaf] - $before) / $count)}]
        }
    }
}

# ----------------------------------------------------------------------------
# Repair on estimates
# ----------------------------------------------------------------------------
# Only the new cells, the changed signal nets and the start's cells on those
# nets may be edited. Buffers are kept, as in the base ECO, since a removal
# merges two nets that the incremental router may not join. A start cell that
# the repair resized keeps its place unless its new size overlaps a
# neighbour.
legalize_new
estimate_changed
set held [hold_outside [changed_nets]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
hold_release $held

set released [resized_overlaps]
puts "eco1: [llength $released] resized start cells free to move"
legalize_new $released
global_connect
prefix_new $new_register_names
estimate_changed
report_slack estimate
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
lassign [finish_incremental_route eco1] rerouted routed_new
set route_tag eco1
route_in_detail

unfence_channels
repair_routed_antennas route_in_detail eco1
fence_channels
prefix_new $new_register_names
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# The cells by name are listed against the final database by eco1_report.tcl.
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
puts [format "eco1: cells added %d, removed %d, resized %d, moved %d; nets rerouted %d, new %d" \
    [llength $added] [llength $removed_cells] [llength $resized] [llength $moved] $rerouted $routed_new]

save_stage eco1
extract_corners $build_dir/eco1
report_slack extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators
