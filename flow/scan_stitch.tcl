# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ============================================================================

# Sourced by global_place.tcl once the cells have locations.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}

# ----------------------------------------------------------------------------
# Clock tree of each flop
# ----------------------------------------------------------------------------
# A tree is named after the clock gate or clock mux that drives it. Buffers
# and inverters on the way are passed through.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return "port"
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        return [$driver getName]
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first stage is followed in its chain by its own second stage, so that its
# output never drives another flop or a scan port.
array set follower {}
array set is_follower {}
foreach inst $flops {
    if {![string match {*.stage1_q*_reg} [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {[lsearch -exact $scan_masters [[$load getMaster] getName]] >= 0
                && [[$iterm getMTerm] getName] eq "D"} {
            set follower([$inst getName]) $load
            set is_follower([$load getName]) 1
        }
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Trees follow one another, and within a tree the flops are visited in
# serpentine order over horizontal bands.
set band_height [expr {50.0 * [$block getDbUnitsPerMicron]}]
set keyed {}
foreach inst $flops {
    if {[info exists is_follower([$inst getName])]} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [clock_tree_of $inst] $band $sweep $inst]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -dictionary -index 0 $keyed]

set order {}
foreach entry $keyed {
    lassign $entry tree band sweep inst
    lappend order [list $inst $tree]
    if {[info exists follower([$inst getName])]} {
        lappend order [list $follower([$inst getName]) $tree]
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set total [llength $order]
set chain_length [expr {int(ceil(double($total) / $scan_chains))}]
set starts {}
set position 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # Never open a chain on a second stage, which would leave its first stage
    # at the end of the chain before.
    while {$position < $total && [info exists is_follower([[lindex [lindex $order $position] 0] getName])]} {
        incr position
    }
    lappend starts $position
    set position [expr {$position + $chain_length}]
}
lappend starts $total

set lockup_master [$db findMaster $scan_lockup]
set tie_master    [$db findMaster [lindex $tie_high 0]]
set lockups 0

proc bus_bit {name index} {
    return "${name}\[${index}\]"
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

set handle [open $report_dir/scan_chains.txt w]
puts $handle [format "%-6s %-6s %-20s %s" Chain Index Tree Instance]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [lindex $starts $chain]
    set last  [expr {[lindex $starts [expr {$chain + 1}]] - 1}]
    if {$last < $first} {
        error "scan_stitch: chain $chain is empty"
    }

    set input_port [$block findBTerm [bus_bit scan_in $chain]]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [new_net [bus_bit scan_in $chain]]
        $input_port connect $input_net
    }

    set previous_net  $input_net
    set previous_tree ""
    set previous_inst ""
    for {set index $first} {$index <= $last} {incr index} {
        lassign [lindex $order $index] inst tree

        # A lockup latch holds the data for half a cycle where the chain
        # passes from one tree to another.
        # Each tree is entered once, so the latch is named after the tree that
        # it feeds, which the constraints use.
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set name "scan_lockup_[string map {. _} $tree]"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [new_net "${name}_release"]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [new_net "${name}_q"]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous_net $latch_net
            incr lockups
            puts $handle [format "%-6d %-6s %-20s %s" $chain - $previous_tree $name]
        }

        [$inst findITerm SCD] connect $previous_net
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [new_net "[$inst getName]_scan"]
            [$inst findITerm Q] connect $output
        }
        set previous_net  $output
        set previous_tree $tree
        set previous_inst $inst
        puts $handle [format "%-6d %-6d %-20s %s" $chain [expr {$index - $first}] $tree [$inst getName]]
    }

    # The scan output leaves its tie cell for the end of the chain.
    set port [$block findBTerm [bus_bit scan_out $chain]]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        set driver [net_driver $tied]
        if {$driver ne "" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous_net
}
close $handle

puts [format "scan_stitch: %d flops in %d chains of up to %d, %d lockup latches" \
    $total $scan_chains $chain_length $lockups]
