# ============================================================================
# eco_fix.tcl : last slew misses and SRAM clock pins on the routed block
# ============================================================================

# The stage runs three times, each pass a session of its own on the
# extraction of the pass before: eco to eco_trim, eco_trim to eco_trim2 and
# eco_trim2 to eco_fix. The SRAM clock trim decides its edits on the
# extraction it reads, so each pass measures the last pass's edits routed
# and trims what is still outside the tolerance. Run repeat-1a, with two
# passes, left a history SRAM clock pin at 2.236 ns after its spine net was
# routed at twice its span.
source flow/load.tcl
source flow/repair.tcl
source flow/channels.tcl
set_thread_count 8

set fix_pass [expr {[info exists ::env(ECO_FIX_PASS)] ? $::env(ECO_FIX_PASS) : 1}]
switch -- $fix_pass {
    1 {
        set fix_input  eco
        set fix_output eco_trim
    }
    2 {
        set fix_input  eco_trim
        set fix_output eco_trim2
    }
    3 {
        set fix_input  eco_trim2
        set fix_output eco_fix
    }
    default {
        error "eco_fix: unknown pass '$fix_pass'"
    }
}
puts "eco_fix: pass $fix_pass, $fix_input to $fix_output"

# Each pass's output is extracted, the first's for the second pass and the
# second's for the hold stage.
proc finish_pass {} {
    global fix_output build_dir
    save_stage $fix_output
    extract_corners $build_dir/$fix_output
    exit
}

load_stage $fix_input
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Misses on the extracted wires
# ----------------------------------------------------------------------------
# The design repair in the ECO leaves a net over the Liberty slew limit when
# its extracted load is far above the estimate: run route-8c's ECO left
# u_traceback.u_out_rotate.u_sincos.mirror[3], an xor2_1 driving 26 loads,
# at 2.70 ns against 2.51 at the slow corner. Each such net gets one buffer
# beside its driver, which takes every load.
foreach corner $corners {
    read_spef -corner $corner $build_dir/${fix_input}_$corner.spef
}
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set report [sta::redirect_string_end]

set nets {}
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        continue
    }
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco_fix: unreadable pin '$pin' in the slew report"
    }
    if {[lsearch -exact $nets [$term getNet]] < 0} {
        lappend nets [$term getNet]
    }
}
puts "eco_fix: [llength $nets] nets over the slew limit at the slow corner"

# Each routed net is described by its pins with the master and place of
# their cells. A net whose description changes loses its wires.
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set pins_before [$net getName] [lsort $pins]
    }
}

# SRAM clock pins outside the trim tolerance of their target (clock_eco.tcl).
source flow/clock_eco.tcl

# A leaf outside the band whose siblings share one long net can have no
# padding to take out: on run repeat-1a the eight leaves of one output-region
# net came at 2.54 to 2.62 ns, because the ECO's balance had given each a
# buf_16, whose input load slowed the shared net. Each such leaf tries every
# trim master, and keeps the one that brings the worst leaf on its net
# nearest the band's centre, read on the timer with the extraction kept.
proc clock_sibling_error {net} {
    global clock_flop_latency
    set error 0.0
    foreach iterm [clock_net_loads $net] {
        set sibling [$iterm getInst]
        if {![clock_is_buffer $sibling] || [lsearch -exact [clock_leaves $sibling] $sibling] < 0} {
            continue
        }
        set span [clock_leaf_span $sibling]
        if {[llength $span]} {
            lassign $span early late
            set error [expr {max($error, abs($late - $clock_flop_latency), abs($early - $clock_flop_latency))}]
        }
    }
    return $error
}

# Nets that feed two or more leaves late over all their sinks with no padding
# above them. Resizing alone moved repeat-1a's eight late leaves by 5 ps at
# most, since their shared net itself came 0.18 ns late at its far pins.
proc clock_late_parents {roots} {
    global clock_flop_latency
    set count [dict create]
    foreach leaf [clock_leaves_out $roots] {
        lassign [clock_leaf_span $leaf] early late
        set net [[$leaf findITerm A] getNet]
        if {$early <= $clock_flop_latency || [llength [clock_pads_above $leaf]] > 0
                || [clock_is_pad [[$net getFirstOutput] getInst]]} {
            continue
        }
        dict incr count [$net getName]
    }
    set nets {}
    dict for {name leaves} $count {
        if {$leaves >= 2} {
            lappend nets $name
        }
    }
    return $nets
}

# A net that feeds leaves alone, all on one side of the band with no padding
# above any of them, is trimmed as a whole: early, it gets padding stages
# after its driver, as many as the shift needs; late, its driver goes if it
# is such a padding stage. A first trial split repeat-1a's late net, and its
# two halves came at 2.11 to 2.18 ns, where no leaf had a stage of its own to
# add. A padding stage takes the driver's master, since it drives the
# driver's loads: the kit's padding buffer took 0.37 ns over four buf_16
# leaves in the second trial. Its delay is taken as the driver's own.

proc clock_net_leaves {net} {
    set leaves {}
    foreach iterm [clock_net_loads $net] {
        set load [$iterm getInst]
        if {![clock_is_buffer $load] || [clock_leaves $load] ne [list $load]} {
            return {}
        }
        lappend leaves $load
    }
    return $leaves
}

proc clock_trim_groups {roots} {
    global block clock_flop_latency clock_leaf_trim clock_trimmed
    set groups {}
    foreach leaf [clock_leaves_out $roots] {
        set name [[[$leaf findITerm A] getNet] getName]
        if {[llength [clock_pads_above $leaf]] == 0 && [lsearch -exact $groups $name] < 0} {
            lappend groups $name
        }
    }
    set edits 0
    foreach name $groups {
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set leaves [clock_net_leaves $net]
        if {![clock_is_buffer $driver] || [llength $leaves] < 2} {
            continue
        }
        set early 1e9
        set late -1e9
        foreach leaf $leaves {
            lassign [clock_leaf_span $leaf] leaf_early leaf_late
            set early [expr {min($early, $leaf_early)}]
            set late [expr {max($late, $leaf_late)}]
        }
        set shift [expr {$clock_flop_latency - ($early + $late) / 2.0}]
        if {$late < $clock_flop_latency && $early < $clock_flop_latency - $clock_leaf_trim} {
            set stage [clock_stage_delay $driver]
            set count [expr {max(1, min(3, round($shift / $stage)))}]
            set last $driver
            for {set index 0} {$index < $count} {incr index} {
                set last [clock_pad_output $last group_pad]
                $last swapMaster [$driver getMaster]
                lappend clock_trimmed [$last getName]
            }
            puts [format "clock_trim: net %s, %d leaves at %.3f to %.3f ns, %d stages of about %.3f ns added" \
                $name [llength $leaves] $early $late $count $stage]
            incr edits
        } elseif {$early > $clock_flop_latency && $late > $clock_flop_latency + $clock_leaf_trim
                  && [clock_is_pad $driver]} {
            set stage [clock_stage_delay $driver]
            if {abs($shift + $stage) < abs($shift)} {
                clock_remove_pad $driver
                puts [format "clock_trim: net %s, %d leaves at %.3f to %.3f ns, stage of %.3f ns taken out" \
                    $name [llength $leaves] $early $late $stage]
                incr edits
            }
        }
    }
    return $edits
}

# Such a net is split in two along its longer side. Its driver gets a twin
# of the same master on the same input net, the far half of the loads moves
# to the twin, and each buffer goes to the middle of its half, so that no
# stage is added. The next pass reads both halves on their extraction.
proc clock_split_parents {names} {
    global block clock_trimmed
    set splits 0
    foreach name $names {
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        if {![clock_is_buffer $driver]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        set loads [clock_net_loads $net]
        if {[llength [clock_net_loads $input]] >= 8 || [llength $loads] < 4 || [llength [$net getBTerms]] > 0} {
            puts "clock_split: $name kept, no room on the net above or too few loads"
            continue
        }
        set points {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set near [lrange $points 0 [expr {$half - 1}]]
        set far  [lrange $points $half end]

        set twin_net [odb::dbNet_create $block ${name}_split]
        $twin_net setSigType CLOCK
        set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $twin_net
        foreach point $far {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        foreach {cell group} [list $driver $near $twin $far] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend clock_trimmed [$cell getName]
        }
        puts "clock_split: $name split, [llength $far] of [llength $points] loads on [$twin getName]"
        incr splits
    }
    return $splits
}

proc clock_resize_leaves {roots} {
    global db clock_trim_masters clock_trimmed
    set edits 0
    foreach leaf [clock_leaves_out $roots] {
        set net [[$leaf findITerm A] getNet]
        set original [[$leaf getMaster] getName]
        clock_update
        set best_error [clock_sibling_error $net]
        set best $original
        foreach name $clock_trim_masters {
            if {$name eq $original} {
                continue
            }
            $leaf swapMaster [$db findMaster $name]
            clock_update
            set error [clock_sibling_error $net]
            if {$error < $best_error - 0.005} {
                set best_error $error
                set best $name
            }
        }
        $leaf swapMaster [$db findMaster $best]
        if {$best ne $original} {
            lappend clock_trimmed [$leaf getName]
            puts [format "clock_trim: leaf %s from %s to %s, worst leaf on its net %.3f ns from the centre" \
                [$leaf getName] $original $best $best_error]
            incr edits
        }
    }
    clock_update
    return $edits
}
foreach corner $corners {
    set clock_spef($corner) $build_dir/${fix_input}_$corner.spef
}
set sram_roots {}
set tree_roots {}
foreach region [dict keys $clock_tap_latency] {
    set root [$block findInst clk_core_${region}_sram_buf]
    if {$root ne "NULL"} {
        lappend sram_roots $root
    }
    set arm [$block findInst clk_core_${region}_feed0_buf]
    if {$arm eq "NULL"} {
        error "eco_fix: arm of region $region not found"
    }
    lappend tree_roots $arm
}
set cfg_root [$block findInst clk_cfg_tree_buf]
if {$cfg_root eq "NULL"} {
    error "eco_fix: clk_cfg tree not found"
}
lappend tree_roots $cfg_root
clock_update

# No later pass measures the last pass's edits, and one stage can overshoot:
# on run route-17 a pin at -0.059 ns took a stage of about 0.117 ns in the
# last pass and read +0.106 ns, outside the plan's band of 0.10 ns. The last
# pass trims only pins outside that band.
if {$fix_pass == 3} {
    set clock_trim_tolerance $clock_sram_window
}
set trim_needed 0
foreach root $sram_roots {
    set worst 0.0
    foreach iterm [clock_sinks $root] {
        set worst [expr {max($worst, abs([clock_arrival $iterm] - [clock_target $iterm]))}]
    }
    puts [format "eco_fix: SRAM branch %s, %s, worst %.3f ns from target" [$root getName] \
        [clock_spread [list $root]] $worst]
    if {$worst > $clock_trim_tolerance} {
        set trim_needed 1
    }
}

# The spine nets of an SRAM branch run along a macro column. Laid among the
# ECO's other changes, the history root's single net came out at 2,441 um
# for a span of 990 um in one trial and 2,229 um in another, and the far
# pins' delay then differed by up to 0.3 ns from a laying of 1,052 um. In
# the first pass a spine net over 1.25 times its span is laid again, and its
# branch is trimmed in the second pass only, on the new wires.
set relaid {}
set relaid_nets {}
foreach root $sram_roots {
    foreach net [clock_spine_nets $root] {
        set length [clock_wire_length $net]
        set span [clock_net_span $net]
        puts [format "eco_fix: %s routed over %.0f um for a span of %.0f um" [$net getName] $length $span]
        if {$fix_pass == 1 && $length > 1.25 * $span} {
            lappend relaid_nets $net
            if {[lsearch -exact $relaid $root] < 0} {
                lappend relaid $root
            }
            set trim_needed 1
        }
    }
}

set leaves_out [llength [clock_leaves_out $tree_roots]]
puts "eco_fix: $leaves_out flop leaves more than $clock_leaf_trim ns from $clock_flop_latency ns"
if {$leaves_out > 0} {
    set trim_needed 1
}

if {[llength $nets] == 0 && !$trim_needed} {
    finish_pass
}

remove_fillers
set_routing_layers -signal ${signal_layer_min}-TopMetal1 -clock ${signal_layer_min}-TopMetal1
foreach layer [array names route_adjust] {
    set_global_routing_layer_adjustment $layer $route_adjust($layer)
}
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -start_incremental

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set slew_buffer sg13g2_buf_8
set index 0
foreach net $nets {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[$term isInputSignal]
                  && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
            lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        error "eco_fix: net [$net getName] has no driver or no loads"
    }
    set box [$driver getBBox]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_buffer] 0] -load_pins [get_pins $loads] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index \
        -location [list [expr {([$box xMax] + 2.0 * $dbu) / $dbu}] [expr {[$box yMin] / double($dbu)}]]
    puts "eco_fix: [$net getName] ([llength $loads] loads) now drives eco_slew_buffer_$index"
    incr index
}

# ----------------------------------------------------------------------------
# SRAM clock trim
# ----------------------------------------------------------------------------
# After the slew buffers, which the resizer inserts on the extraction as it
# was read; the trim's readings are those of the timer with the new buffers'
# nets unannotated, far from any SRAM clock.
# A pin taken off and put back marks a net for the incremental router,
# which lays it again once its wires are gone.
foreach net $relaid_nets {
    set load [lindex [clock_net_loads $net] 0]
    $load disconnect
    $load connect $net
    odb::dbWire_destroy [$net getWire]
    puts "eco_fix: [$net getName] to be laid again, its branch trimmed in the second pass"
}
set trims 0
foreach root $sram_roots {
    if {[lsearch -exact $relaid $root] < 0} {
        incr trims [clock_trim_sram $root]
    }
}
puts "eco_fix: $trims SRAM clock edits"
set late_nets [clock_late_parents $tree_roots]
puts "eco_fix: [clock_resize_leaves $tree_roots] flop leaves resized"
puts "eco_fix: [clock_trim_leaves $tree_roots] flop leaf edits"
puts "eco_fix: [clock_trim_groups $tree_roots] leaf net edits"
puts "eco_fix: [clock_split_parents $late_nets] leaf nets split"

# Only the new and resized buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_slew_buffer_* [$inst getName]]
            && [lsearch -exact $clock_trimmed [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "eco_fix: wires of $changed changed nets removed"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$fix_output.rpt

# ----------------------------------------------------------------------------
# Detailed route, antennas and filler
# ----------------------------------------------------------------------------
proc route_in_detail {} {
    global report_dir fix_output
    detailed_route \
        -output_drc $report_dir/${fix_output}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
route_in_detail

renumber_diodes
unfence_channels
repair_routed_antennas route_in_detail $fix_output
fence_channels
filler_placement $fill_cells
global_connect
finish_pass
