# ============================================================================
# stage_summary.tcl    Timing, size and clock figures of a stage
# ============================================================================

proc stage_summary {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $::env(REPORTS_DIR)/summary_$stage.txt w]

    # Setup and hold by corner
    puts $file [format "%-8s %12s %12s %9s %12s %12s" corner "setup (ps)" "TNS (ps)" failing "hold (ps)" "hold TNS"]
    foreach corner {slow fast} {
        set row [list $corner]
        foreach delay {max min} {
            set worst [lindex [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            lappend row [get_property $worst slack] $total $failing
        }
        lassign $row name setup setup_total setup_failing hold hold_total
        puts $file [format "%-8s %12.1f %12.1f %9d %12.1f %12.1f" $name $setup $setup_total $setup_failing $hold $hold_total]
    }
    puts $file ""

    # Cells, area and threshold voltage
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set counts {L 0 R 0 SL 0}
    set cells 0
    set used 0.0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            dict incr counts $vt
        }
        if {[regexp {^(BUF|HB)} $name]} {
            incr buffers
        }
    }
    puts $file [format "%-28s %10d" "placed cells" $cells]
    puts $file [format "%-28s %10d" "buffers and delay cells" $buffers]
    puts $file [format "%-28s %9.2f%%" "utilization" [expr {100.0 * $used / $core_area}]]
    dict for {vt count} $counts {
        puts $file [format "%-28s %10d %7.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / $cells}]]
    }
    puts $file ""
    close $file

    # Clock latency and skew as the timer prints them
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/summary_$stage.txt
        report_clock_skew -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/summary_$stage.txt
    }
}
