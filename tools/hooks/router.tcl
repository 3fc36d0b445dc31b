# Hooks of the router's own commands, sourced by the layout stages when
# FLOW_TOOL_HOOKS names this file

# Each late register and port of the placed slice, with its time split into
# logic, wire and clock, for the run records.
proc hook_place_report {} {
    report_failing_paths -format tsv -scene slow -slack_max 20 \
        -file $::build_dir/reports/place_failing.tsv
}

# The router's tree builder spends skew on setup unless it is bounded.
proc options_clock_tree_synthesis {} {
    list -max_skew $::clock_skew_limit
}

# Hold repair lifts the ends under the margin to it and pads no others. With
# padding, the repair after global routing took 503 buffers for 38 ends.
proc options_repair_timing {} {
    list -hold_missed_only
}
