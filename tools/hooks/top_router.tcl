# Hooks of the router's own commands for the top's layout stages, sourced when
# FLOW_TOOL_HOOKS names this file

# Each late register and port of the placed top, with its time split into
# logic, wire and clock, for the run records.
proc hook_place_report {} {
    report_failing_paths -format tsv -scene slow -slack_max 20 \
        -file $::build_dir/reports/place_failing.tsv
}

# The router's tree builder spends skew on setup unless it is bounded.
proc options_clock_tree_synthesis {} {
    list -max_skew $::clock_skew_limit
}
