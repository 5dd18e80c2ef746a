# Targets of the project's own checks

# Tile utilization at the floorplan: cells and taps over the core, in percent
set utilization_target 58.0
set utilization_tolerance 2.0

# Plain channels between neighbouring tiles of a row, in um
set channel_max 12.0

# Outline of the top, width over height (about 3:2)
set outline_ratio_min 1.45
set outline_ratio_max 1.55

# SLVT cells as a share of the standard cells, in percent
set slvt_share_max 32.0

# Tree of clk at every corner, in ps. Insertion is the mean arrival of the
# rising edge at the register clock pins, skew the spread of those arrivals,
# and alignment the distance of each tile's mean arrival in the top from the
# top's own mean.
set clock_skew_max 44.0
set clock_insertion_max {eis_tile 300.0 eis_top 500.0}
set clock_alignment_max 10.0
