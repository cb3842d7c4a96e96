# Repair options of the layout tool

# Spend area for period: the tile's die is set by the floorplan and its rows have room, so repair may take
# cells and area as long as they buy slack, and it closes the ends within reach where others cannot meet
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1
