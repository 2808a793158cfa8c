# OUTLINE FIGURES OF BOTH LEVELS
# The channel's outline and the top's die follow from these figures alone, so
# that the channel's aspect comes from the top's real band and spine. The die
# is two channels and the spine wide and two channels and the band high, each
# channel inside its halo.
set die_ratio 2.2                ;# the top's die, width over height
set partition_halo 10.0          ;# around each channel at the top
set band_height 203.02           ;# between the channels' halos: the routing cut beside the spine needs 200 um
set spine_width 170.08           ;# between the northern channels' halos, set by the routing at its foot
set channel_utilization 0.53     ;# cells after scan replacement and SRAMs over the channel's core, at the floorplan
# The specification's die-area goals of the channel and the top, in um2. The
# channel's floorplan takes no more rows than keep both dies within them.
set channel_die_area_goal 1460000.0
set top_die_area_goal 7000000.0
