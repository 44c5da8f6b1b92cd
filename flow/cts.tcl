# ============================================================================
# cts.tcl : planned clock trunk, regional trees and repair
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
load_stage place

set_dont_use $place_dont_use
limit_slew
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Geometry and netlist edits
# ----------------------------------------------------------------------------
proc point_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Middle of the sinks' extent, with the outer tenth of them left out.
proc centre_of {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [point_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set centre {}
    foreach values [list $xs $ys] {
        set sorted [lsort -real $values]
        set last [expr {[llength $sorted] - 1}]
        set low  [lindex $sorted [expr {round(0.05 * $last)}]]
        set high [lindex $sorted [expr {round(0.95 * $last)}]]
        lappend centre [expr {($low + $high) / 2.0}]
    }
    return $centre
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A point that falls on a macro or its halo moves 4 um past the nearest
# edge, so that legalization does not throw the cell across the macro.
proc free_point {point} {
    global block dbu
    lassign $point x y
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set left   [expr {[$box xMin] / double($dbu) - 4.0}]
        set right  [expr {[$box xMax] / double($dbu) + 4.0}]
        set bottom [expr {[$box yMin] / double($dbu) - 4.0}]
        set top    [expr {[$box yMax] / double($dbu) + 4.0}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $moves] 0] shift x y
        }
    }
    return [list $x $y]
}

proc place_inst {inst point} {
    global dbu
    lassign [free_point $point] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# A buffer takes its net's name with a suffix, since Verilog keeps instance
# and net names in one namespace.
proc new_buffer {name master point input output} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buf]
    place_inst $inst $point
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc output_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Loads of a net, without its driver.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

# Repeaters for a run, each driving at most one trunk step of wire.
proc stages_for {start end} {
    global trunk_step
    return [expr {max(1, int(ceil([distance $start $end] / $trunk_step)))}]
}

# Repeaters along a path that runs vertically first, evenly spaced, with the
# last one at the end point. Returns the net that the last one drives.
proc repeat_along {name start end stages input master} {
    lassign $start x0 y0
    lassign $end   x1 y1
    set rise   [expr {$y1 - $y0}]
    set run    [expr {$x1 - $x0}]
    set length [expr {abs($rise) + abs($run)}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        if {$along <= abs($rise)} {
            set point [list $x0 [expr {$y0 + ($rise < 0 ? -$along : $along)}]]
        } else {
            set rest [expr {$along - abs($rise)}]
            set point [list [expr {$x0 + ($run < 0 ? -$rest : $rest)}] $y1]
        }
        set next [new_net ${name}_$stage]
        new_buffer ${name}_$stage $master $point $net $next
        set net $next
    }
    return $net
}

# Farthest-first seeds, then a few rounds of nearest-centre assignment.
proc cluster {points count} {
    set seeds [list [lindex $points 0]]
    while {[llength $seeds] < $count} {
        set far ""
        set reach -1.0
        foreach point $points {
            set near [tcl::mathfunc::min {*}[lmap seed $seeds {distance $point $seed}]]
            if {$near > $reach} {
                set reach $near
                set far $point
            }
        }
        lappend seeds $far
    }
    for {set round 0} {$round < 8} {incr round} {
        set members [lrepeat [llength $seeds] {}]
        set index 0
        foreach point $points {
            set best 0
            set closest [distance $point [lindex $seeds 0]]
            for {set seed 1} {$seed < [llength $seeds]} {incr seed} {
                set length [distance $point [lindex $seeds $seed]]
                if {$length < $closest} {
                    set closest $length
                    set best $seed
                }
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set members [lsearch -all -inline -not -exact $members {}]
        set seeds {}
        foreach indices $members {
            set xs [lmap i $indices {lindex $points $i 0}]
            set ys [lmap i $indices {lindex $points $i 1}]
            lappend seeds [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    return $members
}

# Sinks split into the fewest groups, up to the limit, whose extent stays
# within the span.
proc split_sinks {sinks span limit} {
    set points [lmap iterm $sinks {point_of [$iterm getInst]}]
    for {set count 1} {$count <= $limit} {incr count} {
        set groups [cluster $points $count]
        set widest 0.0
        foreach indices $groups {
            set xs [lmap i $indices {lindex $points $i 0}]
            set ys [lmap i $indices {lindex $points $i 1}]
            set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set widest [expr {max($widest, $extent)}]
        }
        if {$widest <= $span} {
            break
        }
    }
    return [lmap indices $groups {lmap i $indices {lindex $sinks $i}}]
}

# Each group of sinks is fed from the head over its own repeaters and gets
# its own tree. Returns the nets of the trees.
proc feed_groups {name head_net start sinks limit} {
    global trunk_buffer group_span
    set nets {}
    set index 0
    foreach group [split_sinks $sinks $group_span $limit] {
        set centre [free_point [centre_of [lmap iterm $group {$iterm getInst}]]]
        set net [repeat_along ${name}_$index $start $centre [stages_for $start $centre] $head_net $trunk_buffer]
        move_loads $group $net
        lappend nets [$net getName]
        incr index
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Regions and sinks
# ----------------------------------------------------------------------------
# Each regional gate names its tap. The gated sinks are the loads of the
# gate's output, the always-on sinks the remaining loads of the core clock.
set tap_of {
    u_gate_input    input
    u_gate_buffers  buffers
    u_gate_trellis  trellis
    u_gate_output   output
}

set core_mux [$block findInst u_mux_core.u_cell]
set core_net [output_net $core_mux X]

set regions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    regexp {^([^.]+)\.} [$inst getName] -> gate
    if {![dict exists $tap_of $gate]} {
        error "cts: clock gate [$inst getName] has no tap in the plan"
    }
    set region [dict get $tap_of $gate]
    set enable [[[[$inst findITerm GATE] getNet] getFirstOutput] getInst]
    set flops {}
    set srams {}
    foreach iterm [loads_of [output_net $inst GCLK]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend srams $iterm
        } else {
            lappend flops $iterm
        }
    }
    dict set regions $region [dict create gate $inst enable $enable flops $flops srams $srams]
}
if {[dict size $regions] != [dict size $tap_of]} {
    error "cts: found [dict size $regions] regional gates, the plan has [dict size $tap_of]"
}

# Each tap sits in the middle of its gated sinks.
dict for {region info} $regions {
    set insts [lmap iterm [concat [dict get $info flops] [dict get $info srams]] {$iterm getInst}]
    dict set regions $region tap [free_point [centre_of $insts]]
}

# Always-on sinks join the nearest tap, and each enable register the tap
# of its own gate.
set gate_pins {}
set enables {}
set free_sinks {}
dict for {region info} $regions {
    lappend gate_pins [[dict get $info gate] findITerm CLK]
    dict set enables [[dict get $info enable] getName] $region
}
foreach iterm [loads_of $core_net] {
    if {$iterm in $gate_pins} {
        continue
    }
    set inst [$iterm getInst]
    if {[dict exists $enables [$inst getName]]} {
        set nearest [dict get $enables [$inst getName]]
    } else {
        set point [point_of $inst]
        set nearest ""
        dict for {region info} $regions {
            set length [distance $point [dict get $info tap]]
            if {$nearest eq "" || $length < $best} {
                set nearest $region
                set best $length
            }
        }
    }
    dict lappend free_sinks $nearest $iterm
}

dict for {region info} $regions {
    puts [format "cts: tap %-8s at (%7.1f, %7.1f)  gated %5d  sram %2d  free %4d  enable %s" $region \
        {*}[dict get $info tap] [llength [dict get $info flops]] [llength [dict get $info srams]] \
        [llength [dict get $free_sinks $region]] [[dict get $info enable] getName]]
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# A root buffer beside the mux feeds a spine that runs north to the hub,
# level with the nearest tap, so that no arm turns back towards the entry.
set trunk_buffer sg13g2_buf_16
set trunk_step   650.0

set root_point [point_of $core_mux]
set root_net [repeat_along clk_core_root $root_point $root_point 1 $core_net $trunk_buffer]

set hub_y [tcl::mathfunc::min {*}[lmap {region info} $regions {lindex [dict get $info tap] 1}]]
set hub [free_point [list [lindex $root_point 0] [expr {max($hub_y, [lindex $root_point 1])}]]]

set spine_stages [stages_for $root_point $hub]
set hub_net [repeat_along clk_core_spine $root_point $hub $spine_stages $root_net $trunk_buffer]
puts [format "cts: hub at (%.1f, %.1f), spine %d stages" {*}$hub $spine_stages]

# ----------------------------------------------------------------------------
# Taps, gates and branch heads
# ----------------------------------------------------------------------------
# Each tap drives its gate and the head of its always-on branch, both beside
# it. Below the gate a second head feeds the flop groups and the SRAM clocks.
set head_buffer sg13g2_buf_8
set group_span  700.0
set rows {}
set tree_nets {}
set sram_nets {}
dict for {region info} $regions {
    set tap [dict get $info tap]
    set tap_net [repeat_along clk_core_$region $hub $tap [stages_for $hub $tap] $hub_net $trunk_buffer]

    set gate [dict get $info gate]
    place_inst $gate $tap
    place_inst [dict get $info enable] [list [expr {[lindex $tap 0] + 10.0}] [lindex $tap 1]]
    move_loads [list [$gate findITerm CLK]] $tap_net

    set free_head [new_net clk_core_${region}_free]
    new_buffer clk_core_${region}_free $head_buffer $tap $tap_net $free_head
    set nets [feed_groups clk_core_${region}_free $free_head $tap [dict get $free_sinks $region] 8]
    lappend tree_nets {*}$nets
    dict set rows "$region free" $nets

    set old_net [output_net $gate GCLK]
    set gated_net [new_net clk_core_${region}_gated]
    move_loads [list [$gate findITerm GCLK]] $gated_net
    set gated_head [new_net clk_core_${region}_gated_head]
    new_buffer clk_core_${region}_gated_head $trunk_buffer $tap $gated_net $gated_head
    set limit [expr {[llength [dict get $info srams]] > 0 ? 7 : 8}]
    set nets [feed_groups clk_core_${region}_gated $gated_head $tap [dict get $info flops] $limit]
    lappend tree_nets {*}$nets
    dict set rows "$region gated" $nets

    if {[llength [dict get $info srams]] > 0} {
        set sram_net [new_net clk_core_${region}_sram]
        move_loads [dict get $info srams] $sram_net
        new_buffer clk_core_${region}_sram $head_buffer $tap $gated_head $sram_net
        lappend sram_nets $sram_net
    }
    odb::dbNet_destroy $old_net
}

# SRAM clocks
# Each macro gets its own buffer at the mouth of its channel, on the side
# that faces the logic, and its clock runs along the channel to the pin.
# Buffers shared by three macros sat between their pins, and their nets
# crossed the column straight over the macros, where no layer runs
# vertically (run place-6's global-route probe).
set core_box      [$block getCoreArea]
set core_middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
set sram_groups {}
foreach sram_net $sram_nets {
    set group 0
    foreach iterm [loads_of $sram_net] {
        set box  [[$iterm getInst] getBBox]
        set left [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        set x [expr {($left + $right) / 2.0 > $core_middle_x ? $left - 12.0 : $right + 12.0}]
        set y [expr {[$box yMin] / double($dbu) - $channel_width / 2.0}]
        set group_net [new_net [$sram_net getName]_$group]
        move_loads [list $iterm] $group_net
        new_buffer [$sram_net getName]_$group $head_buffer [list $x $y] $sram_net $group_net
        lappend sram_groups [$group_net getName]
        regexp {^clk_core_([a-z]+)_sram} [$sram_net getName] -> region
        dict lappend rows "$region sram" [$group_net getName]
        incr group
    }
}

# ----------------------------------------------------------------------------
# clk_cfg and clk_fec trunks
# ----------------------------------------------------------------------------
# clk_cfg enters at the south beside clk_core and runs to the register file
# at the north edge. clk_fec enters at the east edge beside its sinks.
set cfg_mux [$block findInst u_mux_cfg.u_cell]
set cfg_net [output_net $cfg_mux X]
set cfg_sinks [loads_of $cfg_net]
set cfg_tap [free_point [centre_of [lmap iterm $cfg_sinks {$iterm getInst}]]]
set cfg_root [point_of $cfg_mux]
set cfg_root_net [repeat_along clk_cfg_root $cfg_root $cfg_root 1 $cfg_net $trunk_buffer]
set cfg_tree [repeat_along clk_cfg_trunk $cfg_root $cfg_tap [stages_for $cfg_root $cfg_tap] $cfg_root_net $trunk_buffer]
move_loads $cfg_sinks $cfg_tree
set cfg_branch [$cfg_tree getName]
lappend tree_nets $cfg_branch
dict set rows "clk_cfg" [list $cfg_branch]

set fec_mux [$block findInst u_mux_fec.u_cell]
set fec_net [output_net $fec_mux X]
lappend tree_nets [$fec_net getName]
dict set rows "clk_fec" [list [$fec_net getName]]

# scan_clk reaches the clk_fec mux over its own repeaters from the south.
set scan_branch [[$fec_mux findITerm A1] getNet]
set scan_driver [[$scan_branch getFirstOutput] getInst]
set scan_start [point_of $scan_driver]
set fec_point [point_of $fec_mux]
set scan_end [repeat_along scan_clk_east $scan_start $fec_point [stages_for $scan_start $fec_point] $scan_branch $trunk_buffer]
move_loads [list [$fec_mux findITerm A1]] $scan_end

detailed_placement

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the clock nets too. Dummy loads are left
# out, and the tree builder finds no paths across the separate trees, since
# the branches are balanced at their heads below.
puts "cts: trees on $tree_nets"
suppress_message CTS 179
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -dont_use_dummy_load

# Wide tree nets
# On a small group the tree builder can hang every leaf buffer on its root.
# Such loads are split, in order along x, into groups of at most eight, each
# behind a buffer of its own.
proc split_wide_nets {net} {
    global cts_cluster_size cts_root_buffer
    set loads [loads_of $net]
    if {[llength $loads] > $cts_cluster_size} {
        set loads [lsort -real -index 0 [lmap iterm $loads {list [lindex [point_of [$iterm getInst]] 0] $iterm}]]
        set count [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
        set size  [expr {int(ceil([llength $loads] / double($count)))}]
        for {set index 0} {$index < $count} {incr index} {
            set pins [lmap entry [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
                [lindex $entry 1] getName
            }]
            insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -load_pins $pins \
                -buffer_name [$net getName]_split_$index -net_name [$net getName]_split_$index
        }
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_*   { split_wide_nets [output_net $inst X] }
            sg13g2_slgcp_* { split_wide_nets [output_net $inst GCLK] }
        }
    }
}

split_wide_nets $core_net
split_wide_nets $cfg_net
split_wide_nets $fec_net

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc leaves_below {net} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[leaves_below [output_net $inst X]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Latest rising arrival at a pin in one corner, in ns.
proc late_arrival {iterm corner} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    $paths finish
    return $latest
}

proc latencies {net corner} {
    set found {}
    foreach iterm [leaves_below [[ord::get_db_block] findNet $net]] {
        lappend found [late_arrival $iterm $corner]
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay stages go in right after the head of a branch.
proc pad_branch {net count} {
    global pad_buffer
    set head [[[[ord::get_db_block] findNet $net] getFirstOutput] getInst]
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $pad_buffer -net $net -location [point_of $head] \
            -buffer_name ${net}_delay -net_name ${net}_delay
    }
}

# Branches
set flop_branches [lsearch -all -inline $tree_nets clk_core_*]
set branches [concat $flop_branches $sram_groups [list $cfg_branch]]

# Every branch is brought to the slowest flop branch, the SRAM clocks a set
# lead ahead of it. The delay of one stage is measured on the first round.
# Each slack report also brings the arrivals up to date.
set pad_buffer sg13g2_buf_4
set pad_delay  0.15
set sram_lead  0.30
report_worst_slack -max
set before {}
foreach net $branches {
    dict set before $net [mean [latencies $net slow]]
}
set core_target [tcl::mathfunc::max {*}[lmap net $flop_branches {dict get $before $net}]]
dict for {net latency} $before {
    puts [format "cts: branch %-32s %5.2f ns before balance" $net $latency]
}

for {set round 0} {$round < 3} {incr round} {
    set padded {}
    foreach net $branches {
        set target $core_target
        if {$net in $sram_groups} {
            set target [expr {$core_target - $sram_lead}]
        }
        set count [expr {int(round(($target - [dict get $before $net]) / $pad_delay))}]
        if {$count > 0} {
            pad_branch $net $count
            dict set padded $net $count
        }
    }
    if {[dict size $padded] == 0} {
        break
    }
    estimate_parasitics -placement
    report_worst_slack -max
    set steps {}
    dict for {net count} $padded {
        set after [mean [latencies $net slow]]
        lappend steps [expr {($after - [dict get $before $net]) / $count}]
        dict set before $net $after
    }
    set pad_delay [mean $steps]
    puts [format "cts: balance round %d, %d branches padded, %.3f ns a stage" $round [dict size $padded] $pad_delay]
}

# clk_fec
# In scan shift scan_clk reaches the clk_fec mux through the east repeaters,
# so the clk_fec leaves are brought that much ahead of the clk_core leaves.
# A clock on the scan_clk port for the moment gives that delay.
create_clock -name scan_branch -period 40.0 [get_ports scan_clk]
report_worst_slack -max
set east_delay [expr {[late_arrival [$fec_mux findITerm A1] slow] - [late_arrival [$core_mux findITerm A1] slow]}]
delete_clock [get_clocks scan_branch]
set fec_target [expr {$core_target - $east_delay}]
report_worst_slack -max
set fec_latency [mean [latencies [$fec_net getName] slow]]
set count [expr {int(round(($fec_target - $fec_latency) / $pad_delay))}]
puts [format "cts: east branch %.3f ns, clk_fec %.3f ns, target %.3f ns, %d stages" $east_delay $fec_latency $fec_target $count]
if {$count > 0} {
    pad_branch [$fec_net getName] $count
}

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
# The enable registers now sit at the taps, so the nets from the scheduler
# are long and are buffered here.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The constraints are read again with the tree balanced, so that the port
# budgets count from the registers' final mean arrival.
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
limit_slew
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report_dir/cts_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report_dir/cts_endpoints.txt

# Latency by region
# The stage's database is saved already, so a failure here is printed with its
# trace and leaves the database in place.
if {[catch {
    set lines {}
    foreach corner {slow fast} {
        set core {}
        lappend lines [format "%-16s %-6s %6s %6s %6s %6s" Branch Corner Min Mean Max Sinks]
        dict for {row nets} $rows {
            set values [concat {*}[lmap net $nets {latencies $net $corner}]]
            if {![string match clk_* $row]} {
                lappend core {*}$values
            }
            lappend lines [format "%-16s %-6s %6.2f %6.2f %6.2f %6d" $row $corner [tcl::mathfunc::min {*}$values] \
                [mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
        }
        lappend lines [format "%-16s %-6s %6.2f %6.2f %6.2f %6d" clk_core $corner [tcl::mathfunc::min {*}$core] \
            [mean $core] [tcl::mathfunc::max {*}$core] [llength $core]]
        lappend lines [format "%-16s %-6s %6.2f" "clk_core skew" $corner \
            [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]] ""
    }
    set table [open $report_dir/cts_latency.txt w]
    puts $table [join $lines \n]
    close $table
    puts [join $lines \n]
} message]} {
    puts "cts: latency table failed: $::errorInfo"
}
