# Bad case for make check-guide-bad: the settings claim the lane guide, the database was placed
# without it, so the floorplan check must fail its guide items
export PTX_LANE_GUIDE = 1
