# The sign-off times each arc from its own table. laypnr by default times the
# inputs of a gate that one signal reaches by several ways as switching
# together, which left the hand-off views up to 15.6 ps pessimistic at the
# ports and moved hold at register-file inputs by up to 10.9 ps in the layout
# stages. Every layout stage and view sources this file.
set_joint_inputs 0

# Once it runs, hold repair also pads ends that already meet the margin by a
# little (83 cells for one end 0.4 ps short in the ECO stage of release
# 1.0.1). The ECO stage calls this to repair only the ends below its margin.
proc repair_missed_hold {args} {
    repair_timing -hold -hold_missed_only {*}$args
}

# The rule check of a routed layout, without routing: the metal-only change
# checks its spliced layout with it.
proc check_routed_layout {report} {
    detailed_route -check_only -output_drc $report
    return [detailed_route_num_drvs]
}
