# ============================================================================
# floorplan.tcl : outline, macro columns, pins and tracks
# ============================================================================

source flow/load.tcl

read_lef $tech_lef
read_lef $stdcell_lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_verilog $build_dir/synth.v
link_design $design_name
set_kit_rc
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Mapping buffers go, so that the area below counts logic only.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die steps keep the outline at exactly 4:3 with both edges on the
# site and track grid. The step count is fixed in the settings; the search
# below only reports the count that the sizing rule would give now.
set core_target [expr {($cell_area * $scan_area_factor + $macro_area) / $target_utilization}]
set rule_steps 1
while {1} {
    set w [expr {$rule_steps * $die_step_x - 2 * $core_margin_x}]
    set h [expr {$rule_steps * $die_step_y - 2 * $core_margin_y}]
    if {$w * $h >= $core_target} {
        break
    }
    incr rule_steps
}
set steps $die_steps
set die_width   [expr {$steps * $die_step_x}]
set die_height  [expr {$steps * $die_step_y}]
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    -site CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

# Signal pins sit on the lower edge of the LEF, so R0 faces them south into
# the channel below. Each macro is stacked one channel below the one above.
proc place_column {macros x_left x_right} {
    global core_bottom core_top row_height site_width channel_width dbu
    set placed {}
    set next_top $core_top
    foreach inst $macros {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$x_left ne ""} {
            set x $x_left
        } else {
            set x [snap_down [expr {$x_right - $width}] 0 $site_width]
        }
        set y [snap_down [expr {$next_top - $height}] $core_bottom $row_height]
        $inst setOrient R0
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend placed [list [$inst getName] $x $y]
        set next_top [expr {$y - $channel_width}]
    }
    return $placed
}

set buffer_column  [place_column [macros_of ${buffer_macro}*] $core_left ""]
set history_column [place_column [macros_of ${history_macro}*] "" $core_right]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are cut around each macro with a halo, and a hard blockage covers the
# same area for later legalization.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat [macros_of ${buffer_macro}*] [macros_of ${history_macro}*]] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South: clocks in the middle, scan and reset around them.
set south_pins {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_mode rst_core_n clk_cfg clk_core scan_clk scan_en
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}
set south_pitch 9.60
set south_first [snap_down [expr {($die_width - ([llength $south_pins] - 1) * $south_pitch) / 2.0}] 0 $track_pitch_x]
set index 0
foreach name $south_pins {
    place_pin -pin_name $name -layer $pin_layer_vertical \
        -location [list [expr {$south_first + $index * $south_pitch}] 0] -pin_size {0.20 0.72} \
        -force_to_die_boundary
    incr index
}

# West: the channelizer stream beside the input region, below the lowest
# buffer channel.
set buffer_floor [lindex [lindex $buffer_column end] 2]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$core_bottom + 20}] [expr {$buffer_floor - $channel_width - 20}]] \
    -pin_names {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}

# East: the decoder stream and its clock beside the output region, below the
# lowest history channel.
set history_floor [lindex [lindex $history_column end] 2]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_bottom + 20}] [expr {$history_floor - $channel_width - 20}]] \
    -pin_names {clk_fec rst_fec_n m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}

# North: the register interface between the two macro columns.
set buffer_right  [expr {$core_left + [[[lindex [macros_of ${buffer_macro}*] 0] getMaster] getWidth] / double($dbu)}]
set history_left  [lindex [lindex $history_column 0] 1]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$buffer_right + 10}] [expr {$history_left - 10}]] \
    -pin_names {rst_cfg_n s_axil_*}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "%-24s %12.2f um2" "Cell area"  $cell_area]
puts $handle [format "%-24s %12.2f um2" "Macro area" $macro_area]
puts $handle [format "%-24s %12.2f um2" "Core target" $core_target]
puts $handle [format "%-24s %12d" "Die steps (fixed)" $steps]
puts $handle [format "%-24s %12d" "Die steps (rule now)" $rule_steps]
puts $handle [format "%-24s %8.2f x %8.2f um" "Die" $die_width $die_height]
puts $handle [format "%-24s %12.1f um2" "Die area" [expr {$die_width * $die_height}]]
puts $handle [format "%-24s %8.2f x %8.2f um" "Core" $core_width $core_height]
puts $handle [format "%-24s %12.1f %%" "Utilization (logic)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "%-24s %12.1f %%" "Utilization with scan" \
    [expr {100.0 * ($cell_area * $scan_area_factor + $macro_area) / ($core_width * $core_height)}]]
foreach entry [concat $buffer_column $history_column] {
    lassign $entry name x y
    puts $handle [format "%-48s %9.2f %9.2f R0" $name $x $y]
}
close $handle

save_stage floorplan
