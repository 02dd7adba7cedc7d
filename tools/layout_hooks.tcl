# laypnr's own options and steps, for the layout stages in flow/

# Options beyond OpenROAD's, by command
proc tool_options {command} {
    switch -- $command {
        clock_tree_synthesis {
            # Without a skew bound the tree builder spends skew on setup slack.
            return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit]
        }
        eco_repair_setup {
            # On a routed block only new and resized cells may move.
            return {-skip_cell_moves}
        }
        eco_repair_hold {
            # Ends that already meet the margin are left alone, or a single
            # miss brings hundreds of padding buffers and as many new routes.
            return {-skip_cell_moves -hold_missed_only}
        }
    }
    return {}
}
