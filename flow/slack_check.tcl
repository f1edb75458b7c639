# ============================================================================
#  slack_check.tcl    Slack of one mode on a routed database
# ============================================================================

# Each ECO stage times one mode, so the result of the last one is timed
# again in the other mode here. CHECK_DB names the database, CHECK_MODE the mode and
# CHECK_FOLDER where the extraction and reports go. Negative slack that
# tb/pending does not list stops the build.

source flow/corners.tcl

set top  $::env(TOP)
set mode $::env(CHECK_MODE)
set build $::env(CHECK_FOLDER)
file mkdir $build
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(CHECK_DB)
read_corners
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
extract_corners $build
report_corner_slack $build

set slack_misses [slack_faults $top $mode [pending_keys]]
if {[llength $slack_misses] > 0} {
    error "$mode mode has [join $slack_misses {, }]"
}
