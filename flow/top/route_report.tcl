# Control top global route report

source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] tile_tracks.tcl]

# Report timing on the global routes
report_functional_timing "global route"
report_clock_figures
report_free_m7_tracks "global route"

# Stop before detailed routing while any gcell is over capacity
# The router lists every gcell over capacity in its congestion report.
# The database is saved as failed for a look at the congestion.
set congestion $::global_route_congestion_report
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [expr {[string first "violation type" [read $file]] >= 0}]
  close $file
}
if {$overflow} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 981 "global routing left gcells over capacity, listed in $congestion"
}
puts "global route: no overflow"
