# ITERATION LIMIT
# The top's detailed route converges slowly at the lower channel's mouth, so a
# quick pass stops after TOP_DRT_END_ITER iterations and keeps what is left.
rename detailed_route detailed_route_unlimited
proc detailed_route {args} {
    detailed_route_unlimited -droute_end_iter $::env(TOP_DRT_END_ITER) {*}$args
}

source flow/scripts/drt.tcl
