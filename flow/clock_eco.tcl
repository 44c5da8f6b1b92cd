# ============================================================================
# clock_eco.tcl : clock tree balance on the routed block's parasitics
# ============================================================================
# Sourced by eco.tcl in its functional pass, once the route's extraction is
# read. cts.tcl pads the trees on placement estimates. Routed, the trunk arms
# read faster than estimated and the history channels slower, which spread the
# clk_core leaves from 1.95 to 2.89 ns at the slow corner (run route-4, against
# 2.06 to 2.54 ns estimated after the tree). Here, on the extracted wires:
#   1. a leaf driver whose sinks arrive after the plan's window is upsized
#      for its clock-pin slew, and loses the padding buffer in front of it
#      where one is and where the sinks then stay inside the window (in run
#      route-6, upsizing alone left two T_OUT leaves 0.04 ns late, behind
#      padding that cts.tcl had placed on estimates);
#   2. every branch with room below its targets is padded at its root, as
#      cts.tcl pads, and the padding is measured and topped up by whole
#      stages only;
#   3. SRAM branches are balanced on their own against the SRAM band (see
#      "SRAM branches" below), and eco_fix.tcl trims their pins once more
#      on the extraction after the ECO's route.
# New and changed nets are estimated from placement, every other net keeps
# its extraction. The caller routes the changes.

# The plan of specification section 7.3 at the slow corner, as in cts.tcl.
set clock_flop_latency  2.40
set clock_sram_latency  2.10
set clock_leaf_window   0.15
set clock_sram_window   0.10
set clock_tap_latency   {input 1.10 buffers 1.15 trellis 0.85 output 0.85}
set clock_pad_buffer    sg13g2_buf_2
set clock_fast_buffer   sg13g2_buf_16

# Latest rising arrival at a pin at the slow corner, in ns.
proc clock_arrival {iterm} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq "slow"} {
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "clock_eco: no clock arrival at [$iterm getName]"
    }
    return $latest
}

proc clock_is_gate {inst} {
    return [string match sg13g2_*gcp_* [[$inst getMaster] getName]]
}

proc clock_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    if {[clock_is_gate $inst]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm X]
}

# Input pins on a tree cell's output net. Antenna diodes are not sinks.
proc clock_loads {inst} {
    set net [[clock_output $inst] getNet]
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc clock_is_tree_cell {inst} {
    return [expr {[clock_is_buffer $inst] || [clock_is_gate $inst]}]
}

proc clock_target {iterm} {
    global clock_flop_latency clock_sram_latency
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return $clock_sram_latency
    }
    return $clock_flop_latency
}

proc clock_window {iterm} {
    global clock_leaf_window clock_sram_window
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return $clock_sram_window
    }
    return $clock_leaf_window
}

# Sink pins below a tree cell.
proc clock_sinks {inst} {
    set found {}
    foreach iterm [clock_loads $inst] {
        if {[clock_is_tree_cell [$iterm getInst]]} {
            lappend found {*}[clock_sinks [$iterm getInst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Leaf drivers: buffers that drive sinks only.
proc clock_leaves {inst} {
    set found {}
    set leaf 1
    foreach iterm [clock_loads $inst] {
        if {[clock_is_tree_cell [$iterm getInst]]} {
            set leaf 0
            lappend found {*}[clock_leaves [$iterm getInst]]
        }
    }
    if {$leaf && [clock_is_buffer $inst]} {
        lappend found $inst
    }
    return $found
}

# The room of a tree cell is the least, over the sinks below it, of the target
# less the arrival. A clock gate also keeps its own pin at the planned tap
# latency. A leaf driver that was late gets no room, nor does any cell above
# it: once its padding buffer is out, its input net is timed on the route's
# parasitics without the new pin, which reads early, and in a trial on run
# route-6 the padding put the buffer back.
proc clock_room {inst} {
    global clock_room_of clock_gate_latency clock_held
    set least ""
    foreach iterm [clock_loads $inst] {
        set load [$iterm getInst]
        if {[clock_is_tree_cell $load]} {
            set value [clock_room $load]
        } else {
            set value [expr {[clock_target $iterm] - [clock_arrival $iterm]}]
        }
        if {$least eq "" || $value < $least} {
            set least $value
        }
    }
    if {[dict exists $clock_held $inst]} {
        set least [expr {min($least, 0.0)}]
    }
    if {[clock_is_gate $inst] && [dict exists $clock_gate_latency [$inst getName]]} {
        set value [expr {[dict get $clock_gate_latency [$inst getName]] - [clock_arrival [$inst findITerm CLK]]}]
        set least [expr {$least eq "" ? $value : min($least, $value)}]
    }
    if {$least eq ""} {
        set least 0.0
    }
    dict set clock_room_of $inst $least
    return $least
}

set clock_pad_serial 0
proc clock_pad_input {inst count} {
    global block db clock_pad_buffer clock_pad_serial
    set input [$inst findITerm A]
    set box [$inst getBBox]
    for {set stage 0} {$stage < $count} {incr stage} {
        set name [$inst getName]_eco_pad[incr clock_pad_serial]
        set pad_net [odb::dbNet_create $block $name]
        $pad_net setSigType CLOCK
        set pad [odb::dbInst_create $block [$db findMaster $clock_pad_buffer] ${name}_buf]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm X] connect $pad_net
        $input disconnect
        $input connect $pad_net
    }
}

# The first round pads to the nearest stage. A top-up round adds a stage only
# where a whole stage of room is left: it measures the stages of the round
# before on placement estimates, which read early. In run route-6, whose
# top-up rounded to the nearest stage too, every T_TRL leaf that ended above
# 2.53 ns after extraction had a stage from the top-up round.
proc clock_stages {room step round} {
    set bias [expr {$round == 0 ? 0.5 : 0.0}]
    return [expr {max(0, int(floor($room / $step + $bias)))}]
}

# Pads go at the highest cell whose whole subtree has room, less what was
# padded above it. Clock gates are not padded in front: their arm is.
proc clock_pad_tree {inst given step round} {
    global clock_room_of clock_padded clock_sram_roots
    if {[lsearch -exact $clock_sram_roots $inst] >= 0} {
        return
    }
    set count 0
    if {[clock_is_buffer $inst]} {
        set count [clock_stages [expr {[dict get $clock_room_of $inst] - $given}] $step $round]
    }
    if {$count > 0} {
        clock_pad_input $inst $count
        incr clock_padded $count
        set given [expr {$given + $count * $step}]
    }
    foreach iterm [clock_loads $inst] {
        if {[clock_is_tree_cell [$iterm getInst]]} {
            clock_pad_tree [$iterm getInst] $given $step $round
        }
    }
}

proc clock_spread {roots} {
    set values {}
    set slews {}
    foreach root $roots {
        foreach iterm [clock_sinks $root] {
            lappend values [clock_arrival $iterm]
            lappend slews [get_property [get_pins [$iterm getName]] slew_max]
        }
    }
    return [format "%.3f to %.3f ns over %d pins, clock-pin slew up to %.0f ps" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [llength $values] [expr {[tcl::mathfunc::max {*}$slews] * 1e3}]]
}

# The timer computes arrivals on demand, and the path iterator above does not
# ask for them: a report brings them up to date after each edit.
proc clock_update {} {
    report_worst_slack -max
}

proc clock_parasitics {} {
    global corners build_dir clock_spef
    estimate_parasitics -placement
    suppress_message STA 1648
    suppress_message STA 1650
    foreach corner $corners {
        read_spef -corner $corner $clock_spef($corner)
    }
    unsuppress_message STA 1648
    unsuppress_message STA 1650
    clock_update
}

# The padding buffer in front of a leaf driver: a buffer that cts.tcl or this
# file added (its name has _pad) and whose output net feeds the leaf alone,
# antenna diodes aside. Empty if there is none.
proc clock_pad_above {leaf} {
    set net [[$leaf findITerm A] getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]
                  && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0
            || ![clock_is_buffer $driver] || ![string match *_pad*_buf [$driver getName]]} {
        return ""
    }
    return $driver
}

# Takes a padding buffer out: the leaf moves to the net above it, and the
# buffer, its output net and the diodes on that net go. The antenna rounds
# after the ECO route add diodes where the joined net needs them.
proc clock_bypass {leaf pad} {
    set upper [[$pad findITerm A] getNet]
    set lower [[$pad findITerm X] getNet]
    set input [$leaf findITerm A]
    foreach iterm [$lower getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $lower
    $input connect $upper
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------
# Below each region's gate, one root buffer drives a buffer at the mouth of
# each SRAM channel, and that buffer the macro's clock pin. In the history
# column the root's net runs 1 mm up the column, which the placement
# estimates read fast: route-8's tree came out of cts.tcl with padding at the
# root and in front of every mouth buffer, all six history pins were late on
# the route's extraction (2.22 to 2.46 ns), and the late-leaf pass, which
# takes out only the padding buffer right in front of a late leaf and then
# upsizes it (a buf_16 on the long net loads it with 16 fF a pin), left them
# at 2.16 to 2.36 ns against 2.10 +/- 0.10, judged against the flop window.
# Here each SRAM branch is balanced on its own, against the SRAM band:
#   1. the padding in front of its root goes, each chain of buffers from
#      the root's net to a pin becomes one buffer (clock_strip_sram), and
#      the chains are hung on a spine of short nets (clock_build_spine). The
#      root keeps its size: a buf_16 there brought the far history pins
#      0.10 ns earlier in a trial, but its input loads the region's gate,
#      a slgcp_1, which then passed every gated flop of T_BUF later, and
#      T_BUF's arm was no longer padded to its tap latency;
#   2. the branch is left out of the late-leaf pass and the padding rounds;
#   3. once those rounds are done, each chain whose pin has room for a whole
#      stage is padded (clock_pad_chain). The first stage of each chain goes
#      in alone and is measured; the rest are counted from it, rounded down.
#      The root is not padded here: a stage in front of it read 0.12 ns on
#      estimates and 0.20 ns once routed (trial on route-8's route
#      database).
# These estimates read the pins early: a chain's last buffer drives its pin
# over a net whose extraction is lost once the chain is rebuilt, and the
# estimate leaves out the channel's coupling (up to 0.10 ns in the trials).
# eco_fix.tcl trims each pin on the extraction after the ECO's route.
# The chains' first buffers keep their pins on the root's long net
# throughout, so that net keeps its extraction, and a trim of one pin below
# its first buffer leaves the other pins' wires alone.
proc clock_is_pad {inst} {
    return [expr {[clock_is_buffer $inst] && [string match *_pad*_buf [$inst getName]]}]
}

# Takes out a padding buffer with any number of loads: they move to the net
# in front of it, and the buffer, its output net and the diodes on that net
# go.
proc clock_remove_pad {pad} {
    set upper [[$pad findITerm A] getNet]
    set lower [[$pad findITerm X] getNet]
    set moved {}
    foreach iterm [$lower getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $pad} {
            continue
        }
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } elseif {[$iterm isInputSignal]} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $upper
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $lower
}

# Tree cells below a cell, the cell itself left out.
proc clock_subtree {inst} {
    set found {}
    foreach iterm [clock_loads $inst] {
        set load [$iterm getInst]
        if {[clock_is_tree_cell $load]} {
            lappend found $load {*}[clock_subtree $load]
        }
    }
    return $found
}

# Input loads of a net, antenna diodes left out.
proc clock_net_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# Destroys a net with the antenna diodes on it.
proc clock_destroy_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# The antenna repair names a new diode ANTENNA_<n> with n one above the count
# of diodes in the block, so a gap that a destroyed diode leaves makes it reuse
# a name, and the tool stops with a segmentation fault (run route-15: 63
# diodes numbered up to 66). The diodes are numbered 1 to n again, in their
# old order.
proc renumber_diodes {} {
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            lappend diodes [list $number $inst]
        }
    }
    set diodes [lsort -integer -index 0 $diodes]
    foreach diode $diodes {
        [lindex $diode 1] rename "diode_renumbered_[lindex $diode 0]"
    }
    set count 0
    foreach diode $diodes {
        incr count
        [lindex $diode 1] rename "ANTENNA_$count"
    }
    puts "diodes: $count numbered 1 to $count"
}

# The padding in front of the root goes. Below the root, each chain of
# buffers from the root's net to an SRAM pin becomes one buffer: the first of
# the chain stays where it is, on the root's net, under its own name, takes
# the master of the chain's last buffer (the mouth buffer) and drives the pin.
# The root's net keeps its pins, so its extraction still holds. With the
# chain's first buffer taken out instead, or renamed, the timer read the
# mouth buffer's pin with no wire in front of it, up to 0.38 ns early at the
# head of the history column (trials on route-8's route database).
proc clock_strip_sram {root} {
    set removed 0
    while 1 {
        set net [[$root findITerm A] getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![clock_is_pad $driver] || [llength [clock_net_loads $net]] != 1} {
            break
        }
        clock_remove_pad $driver
        incr removed
    }
    foreach iterm [clock_loads $root] {
        set first [$iterm getInst]
        if {![clock_is_buffer $first]} {
            continue
        }
        set chain [list $first]
        while 1 {
            set loads [clock_net_loads [[clock_output [lindex $chain end]] getNet]]
            if {[llength $loads] != 1 || ![clock_is_buffer [[lindex $loads 0] getInst]]} {
                break
            }
            lappend chain [[lindex $loads 0] getInst]
        }
        if {[llength $chain] < 2} {
            continue
        }
        set mouth [lindex $chain end]
        set master [$mouth getMaster]
        set sinks [clock_net_loads [[clock_output $mouth] getNet]]
        foreach sink $sinks {
            $sink disconnect
        }
        set target [[clock_output $first] getNet]
        foreach cell [lrange $chain 1 end] {
            set net [[clock_output $cell] getNet]
            [clock_output $cell] disconnect
            [$cell findITerm A] disconnect
            odb::dbInst_destroy $cell
            clock_destroy_net $net
            incr removed
        }
        foreach sink $sinks {
            $sink connect $target
        }
        $first swapMaster $master
    }
    return $removed
}

# Inserts one padding stage between a cell's output and its loads.
# The tag keeps the names of a later session apart from this one's.
proc clock_pad_output {inst {tag eco_pad}} {
    global block db clock_pad_buffer clock_pad_serial
    set output [clock_output $inst]
    set net [$output getNet]
    set box [$inst getBBox]
    set name [$inst getName]_$tag[incr clock_pad_serial]
    set pad_net [odb::dbNet_create $block $name]
    $pad_net setSigType CLOCK
    set pad [odb::dbInst_create $block [$db findMaster $clock_pad_buffer] ${name}_buf]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend moved $iterm
        }
    }
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $pad_net
    }
    return $pad
}

# One padding stage in an SRAM chain, below its first buffer. The last buffer
# of a chain drives the pin over a channel wire that is laid among the
# macro's other pins: its extraction in a trial on route-8's route database
# was 75 to 100 fF, over which a buf_2 took 0.35 ns where a buf_8 took 0.15.
# So a chain's first stage takes the first buffer's master and drives the
# pin, and later stages are padding buffers above it. The first buffer never
# changes, so its pin on the spine's net keeps its extraction, and every
# stage can come out again without touching it.
proc clock_pad_chain {first {tag eco_pad}} {
    set unpadded [expr {[llength [clock_chain_below $first]] == 0}]
    set pad [clock_pad_output $first $tag]
    if {$unpadded} {
        $pad swapMaster [$first getMaster]
    }
    return $pad
}

# Spine buffers of an SRAM branch, and the chains' first buffers below the
# root and its spine.
proc clock_is_spine {inst} {
    return [string match *_spine*_buf [$inst getName]]
}

proc clock_sram_firsts {root} {
    set found {}
    foreach iterm [clock_loads $root] {
        set load [$iterm getInst]
        if {[clock_is_spine $load]} {
            lappend found {*}[clock_sram_firsts $load]
        } elseif {[clock_is_tree_cell $load]} {
            lappend found $load
        }
    }
    return $found
}

proc clock_spine_nets {root} {
    set found [list [[clock_output $root] getNet]]
    foreach iterm [clock_loads $root] {
        if {[clock_is_spine [$iterm getInst]]} {
            lappend found {*}[clock_spine_nets [$iterm getInst]]
        }
    }
    return $found
}

# The spine: the chains' first buffers are taken in order of distance from
# the root, and a chain more than clock_spine_span from the driver of the
# current segment starts a new segment, driven by a new buffer beside that
# chain's first buffer on the segment before. The root's one net up the
# history column (981 um of span) was laid at 2,229 um by the ECO's route in
# a trial, and again at 2,230 um when laid alone afterwards, through the
# logic west of the column: the column's west side is full of the channels'
# wires. Its far pins then came 0.4 ns after the root and with a slow edge,
# over which their first buffers took another 0.35 ns, later than the band
# before any padding. The span is that of the leaf clusters (section 7.3).
set clock_spine_span 450.0
set clock_spine_buffer sg13g2_buf_8

proc clock_build_spine {root} {
    global block db clock_spine_span clock_spine_buffer
    set dbu [$block getDbUnitsPerMicron]
    set origin [$root getLocation]
    set items {}
    foreach iterm [clock_loads $root] {
        set load [$iterm getInst]
        if {[clock_is_tree_cell $load]} {
            lassign [$load getLocation] x y
            lappend items [list $load [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu)}]]
        }
    }
    set driver_at $origin
    set net [[clock_output $root] getNet]
    set count 0
    foreach item [lsort -real -index 1 $items] {
        set first [lindex $item 0]
        lassign [$first getLocation] x y
        set reach [expr {(abs($x - [lindex $driver_at 0]) + abs($y - [lindex $driver_at 1])) / double($dbu)}]
        if {$reach > $clock_spine_span} {
            incr count
            set name [$root getName]_spine$count
            set spine_net [odb::dbNet_create $block $name]
            $spine_net setSigType CLOCK
            set spine [odb::dbInst_create $block [$db findMaster $clock_spine_buffer] ${name}_buf]
            $spine setLocation $x $y
            $spine setPlacementStatus PLACED
            [$spine findITerm A] connect $net
            [$spine findITerm X] connect $spine_net
            set net $spine_net
            set driver_at [list $x $y]
        }
        if {[[$first findITerm A] getNet] ne $net} {
            [$first findITerm A] disconnect
            [$first findITerm A] connect $net
        }
    }
    return $count
}

# Room of a mouth buffer: the target less the latest arrival of its pins.
proc clock_mouth_room {mouth} {
    set least ""
    foreach iterm [clock_sinks $mouth] {
        set value [expr {[clock_target $iterm] - [clock_arrival $iterm]}]
        if {$least eq "" || $value < $least} {
            set least $value
        }
    }
    return $least
}

proc clock_balance_sram {root} {
    set mouths [clock_sram_firsts $root]
    set step [dict create]
    set measured [dict create]
    foreach mouth $mouths {
        dict set step $mouth 0.12
        dict set measured $mouth 0
    }
    for {set round 0} {$round < 8} {incr round} {
        set room_of [dict create]
        foreach mouth $mouths {
            dict set room_of $mouth [clock_mouth_room $mouth]
        }
        # Whole stages only, the first one alone until it is measured. The
        # pins read early here, and the trim after the route can add a stage
        # to a chain but not always take one out.
        set padded {}
        foreach mouth $mouths {
            set room [dict get $room_of $mouth]
            if {$room >= [dict get $step $mouth]} {
                set count [expr {[dict get $measured $mouth]
                    ? max(1, int(floor($room / [dict get $step $mouth]))) : 1}]
                for {set stage 0} {$stage < $count} {incr stage} {
                    clock_pad_chain $mouth
                }
                lappend padded $mouth $count
            }
        }
        puts [format "clock_eco: SRAM branch %s round %d, pins %s ns early, %d stages" [$root getName] $round \
            [join [lmap mouth $mouths {format %.3f [dict get $room_of $mouth]}] " "] \
            [tcl::mathop::+ {*}[dict values $padded]]]
        if {[llength $padded] == 0} {
            break
        }
        clock_parasitics
        dict for {mouth count} $padded {
            dict set step $mouth [expr {max(0.05, ([dict get $room_of $mouth] - [clock_mouth_room $mouth]) / $count)}]
            dict set measured $mouth 1
        }
    }
}

# ----------------------------------------------------------------------------
# Roots
# ----------------------------------------------------------------------------
# Each clk_core arm starts at its first repeater beside the hub, and below it
# are the region's gate, its free tree and, under the gate, its gated and
# SRAM trees. clk_cfg's tree starts at its top buffer. clk_fec runs from its
# own port and is left as built.
proc clock_balance {} {
    global block db clock_tap_latency clock_gate_latency clock_room_of clock_padded clock_held
    global clock_flop_latency clock_sram_latency clock_fast_buffer clock_sram_roots

    set roots {}
    set clock_sram_roots {}
    set clock_gate_latency [dict create]
    dict for {region latency} $clock_tap_latency {
        set arm [$block findInst clk_core_${region}_feed0_buf]
        set gate [$block findInst u_gate_${region}.u_cell]
        if {$arm eq "NULL" || $gate eq "NULL"} {
            error "clock_eco: arm or gate of region $region not found"
        }
        dict set clock_gate_latency [$gate getName] $latency
        lappend roots $arm
        set sram_root [$block findInst clk_core_${region}_sram_buf]
        if {$sram_root ne "NULL"} {
            lappend clock_sram_roots $sram_root
        }
    }
    set cfg_root [$block findInst clk_cfg_tree_buf]
    if {$cfg_root eq "NULL"} {
        error "clock_eco: clk_cfg tree not found"
    }
    lappend roots $cfg_root
    clock_update
    puts "clock_eco: leaves before, [clock_spread $roots]"
    foreach root $clock_sram_roots {
        puts "clock_eco: SRAM branch [$root getName] before, [clock_spread [list $root]]"
    }

    # SRAM branches lose their padding, and their leaves stay out of the
    # late-leaf pass.
    set stripped 0
    set spines 0
    set sram_leaves {}
    foreach root $clock_sram_roots {
        incr stripped [clock_strip_sram $root]
        incr spines [clock_build_spine $root]
        lappend sram_leaves {*}[clock_leaves $root]
    }
    puts "clock_eco: $stripped padding buffers taken out of [llength $clock_sram_roots] SRAM branches,\
        $spines spine buffers added"
    clock_parasitics
    foreach root $clock_sram_roots {
        puts "clock_eco: SRAM branch [$root getName] unpadded, [clock_spread [list $root]]"
    }

    # Late leaves. The decisions are taken on the arrivals before any edit.
    set fast_master [$db findMaster $clock_fast_buffer]
    set bypass {}
    set upsize {}
    set late_leaves {}
    foreach root $roots {
        foreach leaf [clock_leaves $root] {
            if {[lsearch -exact $sram_leaves $leaf] >= 0} {
                continue
            }
            set late 0
            set early_room ""
            foreach iterm [clock_loads $leaf] {
                set arrival [clock_arrival $iterm]
                if {$arrival > [clock_target $iterm] + [clock_window $iterm]} {
                    set late 1
                }
                set room [expr {$arrival - ([clock_target $iterm] - [clock_window $iterm])}]
                if {$early_room eq "" || $room < $early_room} {
                    set early_room $room
                }
            }
            if {!$late} {
                continue
            }
            lappend late_leaves $leaf
            set pad [clock_pad_above $leaf]
            if {$pad ne ""} {
                set saved [expr {[clock_arrival [$leaf findITerm A]] - [clock_arrival [$pad findITerm A]]}]
                if {$saved <= $early_room} {
                    lappend bypass [list $leaf $pad]
                }
            }
            if {[[$leaf getMaster] getName] ne $clock_fast_buffer} {
                lappend upsize $leaf
            }
        }
    }
    foreach pair $bypass {
        clock_bypass {*}$pair
    }
    set clock_held [dict create]
    foreach leaf $late_leaves {
        dict set clock_held $leaf 1
    }
    foreach leaf $upsize {
        $leaf swapMaster $fast_master
    }
    set upsized [llength $upsize]
    puts "clock_eco: [llength $bypass] padding buffers in front of late leaf drivers taken out"
    clock_update
    puts "clock_eco: $upsized late leaf drivers upsized to $clock_fast_buffer"
    puts "clock_eco: leaves upsized, [clock_spread $roots]"

    # Padding
    set step 0.12
    for {set round 0} {$round < 3} {incr round} {
        set clock_room_of [dict create]
        set clock_padded 0
        foreach root $roots {
            clock_room $root
            clock_pad_tree $root 0.0 $step $round
        }
        puts [format "clock_eco: pad round %d, %d stages of %.3f ns" $round $clock_padded $step]
        if {$clock_padded == 0} {
            break
        }
        clock_parasitics
        puts "clock_eco: leaves padded, [clock_spread $roots]"
    }
    foreach root $clock_sram_roots {
        clock_balance_sram $root
        puts "clock_eco: SRAM branch [$root getName] balanced, [clock_spread [list $root]]"
    }
    foreach region [dict keys $clock_tap_latency] {
        set gate [$block findInst u_gate_${region}.u_cell]
        puts [format "clock_eco: tap %-8s %.3f ns, plan %.2f" $region [clock_arrival [$gate findITerm CLK]] \
            [dict get $clock_tap_latency $region]]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock trim on the extracted block
# ----------------------------------------------------------------------------
# Called by eco_fix.tcl in each of its two passes, on the extraction of the
# database before it. The balance above pads on estimates for its new nets,
# which read the pins early, and the route moves them again. Each pin more
# than clock_trim_tolerance from its target is trimmed below the first
# buffer of its chain, so that no pin of the root's long net changes and that
# net keeps its wires: in a trial, one resized first buffer had the long net
# laid again, at 1,052 um where the ECO's route had laid 2,441 um, and every
# history pin moved 0.3 ns. A pin is trimmed one of two ways:
#   1. whole padding stages in or out of its chain, where that brings it
#      nearer its target, counted from the delay of a padding stage measured
#      on the extraction (clock_pad_chain, clock_remove_pad);
#   2. otherwise the size of one buffer below the first at a time, chosen on
#      the timer among clock_trim_masters where that brings the pin nearer
#      its target and keeps the branch's slew at the slow corner within
#      clock_trim_slew. A size change keeps every net's pins, so the
#      extraction still holds and the timer's reading is exact.
# Nothing is estimated: the edits of a pass are all decided on the
# extraction it reads, and the next pass, or the trunk report, measures
# them routed.
set clock_trim_tolerance 0.05
set clock_trim_masters   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trim_slew      0.18
set clock_trimmed        {}

# Worst slew at the slow corner over a branch's pins, in ns.
proc clock_branch_slew {root} {
    set slew 0.0
    foreach iterm [clock_sinks $root] {
        set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    return $slew
}

# Distance of a chain's pins from their target: positive when late.
proc clock_chain_error {first} {
    return [expr {-[clock_mouth_room $first]}]
}

# Buffers below a chain's first buffer, from its output down to the pin.
proc clock_chain_below {first} {
    set chain {}
    set cell $first
    while 1 {
        set loads [clock_net_loads [[clock_output $cell] getNet]]
        if {[llength $loads] != 1 || ![clock_is_buffer [[lindex $loads 0] getInst]]} {
            break
        }
        set cell [[lindex $loads 0] getInst]
        lappend chain $cell
    }
    return $chain
}

proc clock_stage_delay {cell} {
    return [expr {[clock_arrival [clock_output $cell]] - [clock_arrival [$cell findITerm A]]}]
}

proc clock_trim_sram {root} {
    global db clock_trim_tolerance clock_trim_masters clock_trim_slew clock_trimmed clock_pad_buffer
    set firsts [clock_sram_firsts $root]

    # A pin's driver keeps the master of its chain's first buffer.
    set edits 0
    foreach first $firsts {
        set chain [clock_chain_below $first]
        if {[llength $chain] == 0} {
            continue
        }
        set driver [lindex $chain end]
        if {[clock_is_pad $driver] && [$driver getMaster] ne [$first getMaster]} {
            puts [format "clock_trim: %s drives its pin, resized from %s to %s" [$driver getName] \
                [[$driver getMaster] getName] [[$first getMaster] getName]]
            $driver swapMaster [$first getMaster]
            lappend clock_trimmed [$driver getName]
            incr edits
        }
    }
    clock_update
    set report [lmap first $firsts {format %+.3f [clock_chain_error $first]}]
    puts [format "clock_trim: %s, pins %s ns from target, slew up to %.0f ps" [$root getName] [join $report " "] \
        [expr {[clock_branch_slew $root] * 1e3}]]

    # A padding stage is measured where one drives another buffer of a
    # chain; 0.12 ns where none does.
    set stages {}
    foreach first $firsts {
        foreach cell [lrange [clock_chain_below $first] 0 end-1] {
            if {[clock_is_pad $cell] && [[$cell getMaster] getName] eq $clock_pad_buffer} {
                lappend stages [clock_stage_delay $cell]
            }
        }
    }
    set stage [expr {[llength $stages] ? [tcl::mathop::+ {*}$stages] / [llength $stages] : 0.12}]

    # Whole stages where one brings a pin nearer, decided on the extraction
    # before any edit; sizes for the pins left.
    set plan {}
    set sized {}
    foreach first $firsts {
        set error [clock_chain_error $first]
        if {abs($error) <= $clock_trim_tolerance} {
            continue
        }
        set chain [clock_chain_below $first]
        if {$error < 0} {
            set count [expr {int(floor(-$error / $stage + 0.5))}]
            if {$count > 0} {
                lappend plan [list add $first $count]
                continue
            }
        } else {
            # The padding stages above the pin's driver come out first. The
            # driver comes out only as the chain's one stage, which leaves
            # the first buffer, of the same master, driving the pin: taken
            # out from a longer chain, it left a buf_2 on the pin's channel
            # wire (502 ps of slew in run route-9's ECO fix stage).
            set left $error
            set chosen {}
            set removable {}
            if {[llength $chain] == 1} {
                set candidates $chain
            } else {
                set candidates [lrange $chain 0 end-1]
            }
            foreach cell $candidates {
                if {[clock_is_pad $cell]} {
                    lappend removable [list $cell [clock_stage_delay $cell]]
                }
            }
            foreach item [lsort -real -decreasing -index 1 $removable] {
                lassign $item cell saving
                if {abs($left - $saving) < abs($left)} {
                    lappend chosen $cell
                    set left [expr {$left - $saving}]
                }
            }
            if {[llength $chosen]} {
                lappend plan [list remove $first $chosen]
                continue
            }
        }
        lappend sized $first
    }

    # Sizes, one buffer at a time, while one brings the pin nearer.
    foreach first $sized {
        for {set step 0} {$step < 3} {incr step} {
            set error [clock_chain_error $first]
            if {abs($error) <= $clock_trim_tolerance} {
                break
            }
            set best ""
            set best_error $error
            foreach cell [clock_chain_below $first] {
                set old [$cell getMaster]
                foreach name $clock_trim_masters {
                    if {$name eq [$old getName]} {
                        continue
                    }
                    $cell swapMaster [$db findMaster $name]
                    clock_update
                    set trial [clock_chain_error $first]
                    if {[clock_branch_slew $root] <= $clock_trim_slew
                            && abs($trial) < abs($best_error) - 0.005} {
                        set best_error $trial
                        set best [list $cell $name]
                    }
                    $cell swapMaster $old
                }
            }
            clock_update
            if {$best eq ""} {
                break
            }
            lassign $best cell name
            puts [format "clock_trim: %s resized from %s to %s, pin %+.3f ns from target" [$cell getName] \
                [[$cell getMaster] getName] $name $best_error]
            $cell swapMaster [$db findMaster $name]
            lappend clock_trimmed [$cell getName]
            incr edits
            clock_update
        }
    }

    foreach item $plan {
        lassign $item action first what
        if {$action eq "add"} {
            for {set index 0} {$index < $what} {incr index} {
                lappend clock_trimmed [[clock_pad_chain $first trim_pad] getName]
            }
            puts [format "clock_trim: %s, %d stages of about %.3f ns added" [$first getName] $what $stage]
        } else {
            foreach cell $what {
                puts [format "clock_trim: %s, stage %s taken out" [$first getName] [$cell getName]]
                clock_remove_pad $cell
            }
        }
        incr edits
    }
    return $edits
}

# Routed length of a net in um, from its wires, and the half-perimeter of its
# pins.
proc clock_wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous ""
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2 6 7}} {
            set previous ""
        } elseif {$opcode in {4 5}} {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && [lindex $previous 2] eq $layer} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0])
                                   + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous [list [lindex $point 0] [lindex $point 1] $layer]
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Flop leaf trim on the extracted block
# ----------------------------------------------------------------------------
# Called by eco_fix.tcl after the SRAM trim. The ECO's route lays again every
# clock net whose pins changed, and a level-2 net at the history column's
# south end came out 0.12 ns slower than in the extraction that the ECO
# padded on, which left four T_OUT leaves at 2.59 ns against 2.40 +/- 0.15
# (trial on route-8's route database). A leaf whose flops lie more than
# clock_leaf_trim from the target, 0.02 ns inside the band's edge, loses or
# gains one padding stage in front of it, where the net that changes is the
# leaf's own: the padding buffer on the net above (the first of its
# padding) stays. The stage is taken only where every flop of the leaf then
# lies nearer the target than before and inside the band. The guard keeps
# the trim to leaves at the band's edge: each stage moves its flops' clock,
# and the ECO's timing repair lies behind.
set clock_leaf_trim 0.13

# Padding buffers in front of a leaf driver, nearest first, as far up as each
# one's net feeds it alone.
proc clock_pads_above {leaf} {
    set found {}
    set net [[$leaf findITerm A] getNet]
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        if {![clock_is_pad $driver] || [llength [clock_net_loads $net]] != 1} {
            break
        }
        lappend found $driver
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

# Earliest and latest flop arrival of a leaf, or nothing for an SRAM leaf.
proc clock_leaf_span {leaf} {
    set values {}
    foreach iterm [clock_loads $leaf] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return {}
        }
        lappend values [clock_arrival $iterm]
    }
    if {![llength $values]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock_leaves_out {roots} {
    global clock_flop_latency clock_leaf_trim
    set found {}
    foreach root $roots {
        foreach leaf [clock_leaves $root] {
            set span [clock_leaf_span $leaf]
            if {[llength $span] && ([lindex $span 1] > $clock_flop_latency + $clock_leaf_trim
                                    || [lindex $span 0] < $clock_flop_latency - $clock_leaf_trim)} {
                lappend found $leaf
            }
        }
    }
    return $found
}

proc clock_trim_leaves {roots} {
    global clock_flop_latency clock_leaf_window clock_trimmed
    set edits 0
    foreach leaf [clock_leaves_out $roots] {
        lassign [clock_leaf_span $leaf] early late
        set pads [clock_pads_above $leaf]
        set error [expr {max(abs($late - $clock_flop_latency), abs($early - $clock_flop_latency))}]
        set best ""
        if {$late - $clock_flop_latency > $clock_flop_latency - $early} {
            foreach pad [lrange $pads 0 end-1] {
                set saving [clock_stage_delay $pad]
                set after [expr {max(abs($late - $saving - $clock_flop_latency),
                                     abs($early - $saving - $clock_flop_latency))}]
                if {$after < $error && $after <= $clock_leaf_window} {
                    set error $after
                    set best [list remove $pad $saving]
                }
            }
        } elseif {[llength $pads] > 0} {
            set stage [clock_stage_delay [lindex $pads 0]]
            set after [expr {max(abs($late + $stage - $clock_flop_latency),
                                 abs($early + $stage - $clock_flop_latency))}]
            if {$after < $error && $after <= $clock_leaf_window} {
                set best [list add [lindex $pads 0] $stage]
            }
        }
        if {$best eq ""} {
            puts [format "clock_trim: leaf %s at %.3f to %.3f ns, no stage brings it nearer" [$leaf getName] $early $late]
            continue
        }
        lassign $best action pad stage
        if {$action eq "remove"} {
            puts [format "clock_trim: leaf %s at %.3f to %.3f ns, stage %s of %.3f ns taken out" [$leaf getName] \
                $early $late [$pad getName] $stage]
            clock_remove_pad $pad
        } else {
            set new [clock_pad_output $pad trim_pad]
            lappend clock_trimmed [$new getName]
            puts [format "clock_trim: leaf %s at %.3f to %.3f ns, a stage of about %.3f ns added" [$leaf getName] \
                $early $late $stage]
        }
        incr edits
    }
    return $edits
}
