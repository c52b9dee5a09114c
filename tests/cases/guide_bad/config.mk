# Bad case for make check-guide-bad: the settings claim that the lane guide holds the cells of port A's
# receiver, which the placement puts at the south edge, far below any band (with the guide off, the
# database has no band either), so the floorplan check must fail its guided-cells item
export PTX_LANE_GUIDE = 1
export PTX_LANE_GUIDE_CELLS = ^u_rx_a/
