# ============================================================================
# place_report.tcl  Slow-corner timing and area of the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Worst paths at the slow corner
# ----------------------------------------------------------------------------
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_paths_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/3_place_hold_fast.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block     [ord::get_db_block]
set core      [$block getCoreArea]
set die       [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set cells     0
set flavours  {SL 0 L 0 R 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(?!TAPCELL).*_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "die             %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary [format "core            %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "cells           %d (%.1f um2)" $cells $cell_area]
puts $summary [format "macros          %.1f um2" $macro_area]
puts $summary [format "utilization     %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts $summary [format "vt share        SLVT %.1f %%, LVT %.1f %%, RVT %.1f %% of %d cells" \
    [expr {100.0 * [dict get $flavours SL] / $logic}] [expr {100.0 * [dict get $flavours L] / $logic}] \
    [expr {100.0 * [dict get $flavours R] / $logic}] $logic]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary [format "setup wns slow  %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $summary [format "setup tns slow  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $summary [format "hold wns fast   %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
close $summary
puts [exec cat $reports/3_place_summary.txt]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
proc shape_line {kind box} {
    return [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set shapes [open $reports/3_place_shapes.txt w]
puts $shapes [shape_line die $die]
puts $shapes [shape_line core $core]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    switch -glob $name {
        fakeram*           { set kind macro }
        SDFH* - DLL*       { set kind flop }
        TAPCELL*           { set kind tap }
        BUF* - HB*         { set kind buffer }
        default            { set kind cell }
    }
    puts $shapes [shape_line $kind [$inst getBBox]]
    if {$kind eq "macro"} {
        set box [$inst getBBox]
        puts $shapes [format "pins %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] \
            [ord::dbu_to_microns [$box yMin]] [expr {[ord::dbu_to_microns [$box xMin]] + 0.6}] \
            [ord::dbu_to_microns [$box yMax]]]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                puts $shapes [shape_line strap $wire]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set reach [ord::microns_to_dbu 0.8]
            puts $shapes [format "port %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [expr {$x - $reach}]] \
                [ord::dbu_to_microns [expr {$y - $reach}]] [ord::dbu_to_microns [expr {$x + $reach}]] \
                [ord::dbu_to_microns [expr {$y + $reach}]]]
        }
    }
}
close $shapes
exec python3 $::env(PROJECT_ROOT)/flow/place_picture.py $reports/3_place_shapes.txt $reports/3_place.png
