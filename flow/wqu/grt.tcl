# The top's global route stage: flow/grt.tcl, with the top's closures to the
# global router (flow/wqu/routes.tcl) set before its first global_route.
source [file dirname [info script]]/routes.tcl
trace add execution global_route enter close_top_routes
source [file dirname [info script]]/../grt.tcl
