# ROUTE OF A CLEARING PASS
# The round's own scratch route (eco_route.tcl) on the folder of a clearing
# pass, whose patched.def holds the unrouted nets and the routing blockages
# over their markers (eco_clear.tcl). The router's passes are bounded by
# ECO_END_ITER: the markers that it leaves against held wiring are judged by
# the check after the splice, and a pass of patches or another route
# follows. The bound is added to the route command here, so that the
# script of the round, and of the base's ECO stage, stays as it is.
rename detailed_route eco_detailed_route
proc detailed_route {args} {
  eco_detailed_route {*}$args -droute_end_iter $::env(ECO_END_ITER)
}
source [file join [file dirname [info script]] eco_route.tcl]
