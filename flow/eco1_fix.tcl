# ============================================================================
# eco1_fix.tcl : ECO 1 misses on the extraction, one mode a session
# ============================================================================

# The extraction after the ECO's route only measures. A miss at a pin of the
# change goes back to the repair, on the extracted wires, and the block is
# routed and extracted again. Each pass is a session of its own, since a
# second constraint file would add to the first rather than replace it: the
# functional mode, then scan shift, then the functional mode once more, so
# that a hold repair in scan shift is judged in both modes. A pass with
# nothing to repair passes its input on.
source flow/load.tcl
source flow/repair.tcl
source flow/channels.tcl
source flow/eco1_procs.tcl

set fix_pass [expr {[info exists ::env(ECO1_FIX_PASS)] ? $::env(ECO1_FIX_PASS) : 1}]
switch -- $fix_pass {
    1 {
        set fix_mode   func
        set fix_input  eco1
        set fix_output eco1_fix1
    }
    2 {
        set fix_mode   scan_shift
        set fix_input  eco1_fix1
        set fix_output eco1_fix2
    }
    3 {
        set fix_mode   func
        set fix_input  eco1_fix2
        set fix_output eco1_fixed
    }
    default {
        error "eco1_fix: unknown pass '$fix_pass'"
    }
}
set fix_sdc [expr {$fix_mode eq "func" ? $sdc_func : $sdc_scan_shift}]
puts "eco1_fix: $fix_mode, $fix_input to $fix_output"

read_db $build_dir/$fix_input.odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $fix_sdc
set_dont_use $place_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spef_prefix $build_dir/$fix_input
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
}
report_worst_slack -max

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
# The new registers, and every cell that the ECO added, carry their names
# from the first stage. The nets of the change are the nets on their pins.
set new_registers {}
set handle [open $report_dir/eco1_changes.txt]
gets $handle
while {[gets $handle line] >= 0} {
    lassign $line kind name
    if {$kind eq "new"} {
        lappend new_registers [string map {[ \\[ ] \\]} $name]
    }
}
close $handle

proc change_cells {} {
    global block new_registers
    set found {}
    foreach inst [$block getInsts] {
        if {[string match eco1_* [$inst getName]] || [lsearch -exact $new_registers [$inst getName]] >= 0} {
            lappend found $inst
        }
    }
    return $found
}

# A flop on a clock net of the change has its clock moved, so its data
# inputs join the change too.
proc change_nets {} {
    set found [dict create]
    foreach inst [change_cells] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set found [$net getName] $net
            }
        }
    }
    foreach net [dict values $found] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach term [$net getITerms] {
            set flop [$term getInst]
            if {[[$term getMTerm] getName] ne "CLK" || ![[$flop getMaster] isSequential]} {
                continue
            }
            foreach pin {D SCD} {
                set input [$flop findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    dict set found [[$input getNet] getName] [$input getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# The constraints are read as sign-off reads them, with scan_en held in the
# functional mode. The cells' own limits of slew, capacitance and fanout are
# judged at the pins of the change's nets. Setup and hold are judged over the
# whole block, since the start met them. A new flop's clock is judged
# against the flop band in the functional mode.
source flow/clock_eco.tcl

proc change_pins {} {
    set pins [dict create]
    foreach net [change_nets] {
        foreach term [$net getITerms] {
            dict set pins "[string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]" 1
        }
    }
    return $pins
}

# The clock-pin slew of every sink on a leaf that a new flop joined is held
# to the bound that the base's clock trims keep at the slow corner, which
# leaves sign-off's 150 ps at typical with some room (route-10's ECO: 151 ps
# at typical read 218 ps slow).
proc clock_misses {} {
    global new_registers block clock_flop_latency clock_leaf_window clock_trim_slew
    set found {}
    set arrivals {}
    set slews {}
    foreach name $new_registers {
        set term [[$block findInst $name] findITerm CLK]
        set arrival [clock_arrival $term]
        lappend arrivals $arrival
        if {abs($arrival - $clock_flop_latency) > $clock_leaf_window} {
            lappend found [list $name $arrival]
        }
        foreach sink [clock_net_loads [$term getNet]] {
            set pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
            set slew [get_property [get_pins $pin] slew_max]
            lappend slews $slew
            if {$slew > $clock_trim_slew} {
                lappend found [list $pin slew $slew]
            }
        }
    }
    puts [format "eco1_fix: new flops clocked at %.3f to %.3f ns, band %.2f +/- %.2f;\
        clock-pin slew on their leaves up to %.0f ps, bound %.0f ps" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $clock_flop_latency $clock_leaf_window \
        [expr {[tcl::mathfunc::max {*}$slews] * 1e3}] [expr {$clock_trim_slew * 1e3}]]
    return $found
}

proc find_misses {} {
    global corners fix_mode
    set misses [dict create]
    foreach corner $corners {
        if {[sta::worst_slack -max -scene $corner] < 0} {
            dict set misses setup 1
        }
        if {[sta::worst_slack -min -scene $corner] < 0} {
            dict set misses hold 1
        }
    }
    set pins [change_pins]
    foreach entry [rule_violators {max_slew max_capacitance max_fanout}] {
        lassign $entry pin kind
        if {[dict exists $pins $pin]} {
            dict lappend misses rules $pin
        }
    }
    if {$fix_mode eq "func"} {
        foreach entry [clock_misses] {
            dict lappend misses clock $entry
        }
    }
    return $misses
}

# New leaves out of the band gain or lose whole padding stages, as many as
# bring their flops nearest the target while every flop stays in the band
# where it can, and a new leaf over the slew bound takes the fast buffer. A
# stage is measured where the leaf has one, 0.12 ns where it has none. A
# miss at a leaf of the start is reported only.
proc leaf_edits {} {
    global clock_flop_latency clock_leaf_window clock_trim_slew clock_fast_buffer
    set edits {}
    foreach leaf [change_cells] {
        if {![string match eco1_clock_leaf_*_buf [$leaf getName]] || [clock_is_pad $leaf]} {
            continue
        }
        set arrivals [lmap term [clock_loads $leaf] {clock_arrival $term}]
        set early [tcl::mathfunc::min {*}$arrivals]
        set late  [tcl::mathfunc::max {*}$arrivals]
        set pads  [clock_pads_above $leaf]
        set stage [expr {[llength $pads] ? [clock_stage_delay [lindex $pads 0]] : 0.12}]
        set label [format "%s at %.3f to %.3f ns" [$leaf getName] $early $late]
        if {$late > $clock_flop_latency + $clock_leaf_window} {
            set count [expr {min([llength $pads], int(floor(($late - $clock_flop_latency) / $stage + 0.5)))}]
            while {$count > 0 && $early - $count * $stage < $clock_flop_latency - $clock_leaf_window} {
                incr count -1
            }
            if {$count > 0} {
                lappend edits [list remove [lrange $pads 0 [expr {$count - 1}]] $label]
            }
        } elseif {$early < $clock_flop_latency - $clock_leaf_window} {
            set count [expr {max(1, int(floor(($clock_flop_latency - $early) / $stage + 0.5)))}]
            lappend edits [list pad [list $leaf $count] $label]
        }
        set slew [tcl::mathfunc::max {*}[lmap term [clock_loads $leaf] {get_property [get_pins \
            "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max}]]
        if {$slew > $clock_trim_slew && [[$leaf getMaster] getName] ne $clock_fast_buffer} {
            lappend edits [list resize $leaf [format "%s at %.0f ps of slew" [$leaf getName] [expr {$slew * 1e3}]]]
        }
    }
    return $edits
}

clock_update
report_slack "$fix_mode, $fix_input"
set misses [find_misses]
dict for {kind what} $misses {
    puts "eco1_fix: miss $kind $what"
}
set edits [expr {$fix_mode eq "func" ? [leaf_edits] : {}}]
if {[dict size [dict remove $misses clock]] == 0 && [llength $edits] == 0} {
    puts "eco1_fix: nothing to repair, $fix_input kept as $fix_output"
    foreach suffix {.odb _typ.spef _slow.spef _fast.spef} {
        file copy -force $build_dir/$fix_input$suffix $build_dir/$fix_output$suffix
        file mtime $build_dir/$fix_output$suffix [clock seconds]
    }
    exit
}

# ----------------------------------------------------------------------------
# Repair on the extraction
# ----------------------------------------------------------------------------
take_snapshot
remove_fillers
start_incremental_route

# New padding stages are numbered on from the first stage's.
foreach inst [$block getInsts] {
    if {[regexp {_eco_pad([0-9]+)_buf$} [$inst getName] -> number]} {
        set clock_pad_serial [expr {max($clock_pad_serial, $number)}]
    }
}
foreach edit $edits {
    lassign $edit action what label
    switch $action {
        remove {
            foreach pad $what {
                puts "eco1_fix: leaf $label, stage [$pad getName] taken out"
                clock_remove_pad $pad
            }
        }
        pad {
            lassign $what leaf count
            puts "eco1_fix: leaf $label, $count stages added"
            clock_pad_input $leaf $count
        }
        resize {
            puts "eco1_fix: leaf $label, resized to $clock_fast_buffer"
            $what swapMaster [$db findMaster $clock_fast_buffer]
        }
    }
}

legalize_new
estimate_changed
set held [hold_outside [change_nets]]
if {[dict exists $misses rules]} {
    limit_slew
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {[dict exists $misses setup]} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
if {[dict exists $misses hold] || [dict exists $misses setup]} {
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
}
hold_release $held

set released [resized_overlaps]
legalize_new $released
global_connect
prefix_new $new_registers

lassign [finish_incremental_route $fix_output] rerouted routed_new
set route_tag $fix_output
route_in_detail
unfence_channels
repair_routed_antennas route_in_detail $fix_output
fence_channels
prefix_new $new_registers
filler_placement $fill_cells
global_connect
puts "eco1_fix: nets rerouted $rerouted, new $routed_new"

save_stage $fix_output
extract_corners $build_dir/$fix_output
clock_update
report_slack "$fix_mode, $fix_output"
dict for {kind what} [find_misses] {
    puts "eco1_fix: miss left $kind $what"
}
