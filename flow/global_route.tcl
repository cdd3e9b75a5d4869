# =============================================================================
# global_route.tcl: full global route with an overflow stop
# =============================================================================

# A full global route after repair, so that detailed routing starts from
# routes without overflow. The incremental passes that follow each repair
# may leave a few edges over capacity (GRT-0116 in run route-03's first
# attempt); a full pass spreads them. Overflow stops the stage.
proc full_global_route {stage} {
    global build_dir
    set reports $build_dir/reports
    set file $reports/${stage}_congestion.rpt
    file delete $file
    global_route -congestion_iterations 50 -congestion_report_file $file -allow_congestion -verbose
    set overflow 0
    if {[file exists $file]} {
        set stream [open $file]
        set overflow [regexp {<item>} [read $stream]]
        close $stream
    }
    if {$overflow} {
        save_image -resolution 1.0 $reports/${stage}_congestion.png
        save_stage ${stage}_overflow
        utl::error FLW 15 "global routing overflows, see $file"
    }
}
