# ----------------------------------------------------------------------------
# report.tcl : slack, area and placement figures of a stage
# ----------------------------------------------------------------------------

# Worst and total negative setup slack of each clock at one corner, from the
# endpoint list, since OpenSTA totals slack only over the whole design
proc report_clock_slack {file corner} {
    set endpoints $::env(BUILD)/endpoints.txt
    foreach clock [all_clocks] {
        set name [get_name $clock]
        report_checks -path_delay max -corner $corner -path_group $name -group_path_count 1000000 \
            -endpoint_path_count 1 -format end > $endpoints
        set channel [open $endpoints]
        set text [read $channel]
        close $channel
        set worst "none"
        set total 0.0
        set failing 0
        foreach line [split $text \n] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line - slack]} {
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
            }
        }
        puts $file [format "setup %-9s %-5s wns %8s  tns %10.3f  failing %d" $name $corner $worst $total $failing]
    }
}

proc report_stage {stage} {
    set file [open $::env(BUILD)/$stage.rpt w]
    report_clock_slack $file slow
    foreach corner {slow typ fast} {
        puts $file [format "hold  all       %-5s wns %8.3f" $corner [worst_slack -min -corner $corner]]
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $file [format "cells       %d" $cells]
    puts $file [format "cell_area   %.1f" $cell_area]
    puts $file [format "macro_area  %.1f" $macro_area]
    puts $file [format "core_area   %.1f" $core_area]
    puts $file [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
    close $file
}
