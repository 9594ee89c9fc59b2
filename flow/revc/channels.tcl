# CHANNELS

# A channel between facing pins is as wide as the nets that cross its mouth need. Rev A's
# busiest channel (BS2 and BS3, 211 nets) routed at 80 um, which keeps 1.25 horizontal
# tracks on Metal3 and Metal5 for each net, and the others get the same share. The nets
# are Rev A's counts at placement. Narrower channels lift the lowest macro and give the
# region below the east column the height.
set ::channel_nets {*u_fd0.* 185 *u_bs1.* 202 *u_bs3.* 211 *u_iw1.* 165}
set ::microns_per_net [expr {80.0 / 211}]

# The gap above a macro of the given column pattern, in microns.
proc channel_above {pattern orient above_orient} {
    set space [space_above $orient $above_orient]
    if {$space == $::channel_space && [dict exists $::channel_nets $pattern]} {
        set space [expr {ceil([dict get $::channel_nets $pattern] * $::microns_per_net)}]
    }
    return $space
}
