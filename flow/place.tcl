# ============================================================================
# place.tcl : design repair, legal placement and setup repair
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
load_stage global_place

set_dont_use $place_dont_use
limit_slew
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------------
# One tie cell per load, placed beside it, so that the SRAM channels do not
# carry long tie nets.
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# SRAM channel cells
# ----------------------------------------------------------------------------
# The register, gate or tie on each SRAM pin is moved into the macro's
# channel. Left to the placer, the history write-data cells sat south of the
# column and their nets crossed the macros (2,697 overflows).
#
# A macro whose channel opens to the core's logic on one side only (the
# history column stands against the core's east edge) gets its logic cells
# beside that mouth, in rows, and only its ties under their pins. Its cells
# share the write data, address and read buses with the other banks, and
# under their pins those nets ran from channel to channel straight across the
# macros, where no layer runs vertically (run cts-2's global-route probe:
# 4,203 overflows, all over the history column). At the mouth, the shared
# nets run between channels beside the column, and each bank's own nets run
# along its channel.
set dbu [$block getDbUnitsPerMicron]
set channel_middle [expr {round($channel_width / 2.0 * $dbu)}]
set channel_span   [expr {round($channel_width * $dbu)}]
set halo_dbu       [expr {round($macro_halo * $dbu)}]
set row_dbu        [expr {round($row_height * $dbu)}]
set mouth_width    [expr {round(120.0 * $dbu)}]
set core_box       [$block getCoreArea]
set core_middle_x  [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set tie_masters    [list [lindex $tie_high 0] [lindex $tie_low 0]]
set moved 0
set mouthed 0
set mouth_all {}

foreach macro [$block getInsts] {
    if {[lsearch -exact $sram_macros [[$macro getMaster] getName]] < 0} {
        continue
    }
    set box   [$macro getBBox]
    set pin_y [expr {[$box yMin] - $channel_middle}]
    # Only a column against the east edge has a single mouth, on its west.
    set west_mouth [expr {[$box xMin] > $core_middle_x}]
    set mouth_cells {}
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $macro || [[$cell getMaster] isBlock]} {
                continue
            }
            set pin_x [lindex [$term getAvgXY] 1]
            if {$west_mouth && [lsearch -exact $tie_masters [[$cell getMaster] getName]] < 0} {
                lappend mouth_cells [list $pin_x $cell]
                continue
            }
            $cell setLocation $pin_x $pin_y
            $cell setPlacementStatus PLACED
            incr moved
        }
    }
    # Logic that the global placement left in such a channel joins them, since
    # its nets cross the column as well (55 cells in run place-7, whose
    # fan-in nets overflowed over the macros).
    if {$west_mouth} {
        set channel_bottom [expr {[$box yMin] - $channel_span}]
        set listed [lmap entry $mouth_cells {lindex $entry 1}]
        foreach cell [$block getInsts] {
            set master [$cell getMaster]
            if {[$master isBlock] || [lsearch -exact $tie_masters [$master getName]] >= 0} {
                continue
            }
            lassign [$cell getLocation] cell_x cell_y
            if {$cell_x >= [$box xMin] && $cell_x < [$box xMax] && $cell_y >= $channel_bottom
                    && $cell_y < [$box yMin] && [lsearch -exact $listed $cell] < 0} {
                lappend mouth_cells [list $cell_x $cell]
            }
        }
    }

    # Rows beside the column, level with the channel, in the order of their
    # pins. Inside the channel's mouth, nets between the banks still ran
    # over the macros' west edge (run place-6's global-route probe).
    set x0 [expr {[$box xMin] - $halo_dbu - $mouth_width}]
    set y  [expr {[$box yMin] - $channel_span + $halo_dbu}]
    set x  $x0
    foreach entry [lsort -integer -index 0 $mouth_cells] {
        set cell  [lindex $entry 1]
        set width [[$cell getMaster] getWidth]
        if {$x + $width > $x0 + $mouth_width} {
            set x $x0
            incr y $row_dbu
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr x $width
        incr mouthed
        lappend mouth_all $cell
    }
}
puts "place: $moved cells moved under their SRAM pins, $mouthed to their channel's mouth"

# The timing-driven global placement buffered the moved cells' inputs for
# their old places, and such a tree is a chain of small buffers to the new
# ones (a first try of the mouth placement: ten buf_1 in a row on a history
# bank's write select, -9 ns). Those trees go, and the repair below buffers
# the nets anew. Removing every buffer instead cost 0.4 ns elsewhere, where
# the placement's own buffering served (run place-4).
set fanin_buffers {}
set pending $mouth_all
while {[llength $pending] > 0} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$cell getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach source [[$term getNet] getITerms] {
            set driver [$source getInst]
            if {[$source isOutputSignal] && [string match place* [$driver getName]]
                    && [string match *_buf_* [[$driver getMaster] getName]]
                    && [lsearch -exact $fanin_buffers [$driver getName]] < 0} {
                lappend fanin_buffers [$driver getName]
                lappend pending $driver
            }
        }
    }
}
puts "place: [llength $fanin_buffers] placement buffers taken off the channel cells' inputs"
if {[llength $fanin_buffers] > 0} {
    remove_buffers {*}$fanin_buffers
}

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
detailed_placement

# Buffer removal in the setup repair and legalization can leave a net over
# its slew limit again, so the design rules are repaired once more on fresh
# estimates.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_connect

save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_cell_usage -file $report_dir/place_cells.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report_dir/place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt
