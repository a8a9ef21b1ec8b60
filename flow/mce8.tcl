# FLOORPLAN
# Eight lanes put five pairs in each macro row. At the derivative's outline the
# strips give up 4 um each, so that the pair channels keep their 14 um of rows.
set die_width           336.96               ;# um, from the first synthesis at LANES 8
set die_height          168.48
set west_strip_min      12.0
set east_strip_min      12.0

# PINS
# The clock pin stands at the die centre under the tree's root, and the code
# pins over the central channel, which the macro rows hold east of the centre.
set pin_centre_x        168.48
set code_centre_x       195.66

# SPARE CELLS
set spare_grid          {12 8}

# PLACEMENT
# At 0.62 the band's lanes packed to 65 to 74% of the rows after the tree's
# repair, and one M2 gcell edge above lane 1's first macro stayed a track over
# at global route.
set place_density       0.60
# Two M2 and M4 gcell edges at the top of the south band, over the decoder's
# table read muxes and two spare clusters, stayed a track over at global route
# with timing-driven placement alone. Routability-driven placement spreads the
# cells there and leaves no overflow, with 11 ps more setup slack at global
# route. On the six-lane block it left one edge over and cost 4 ps.
set place_options       {-routability_driven}
