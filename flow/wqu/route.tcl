# The top's route stage: flow/route.tcl, whose route top-up routes its repair
# buffers' nets globally again, with the top's closures to the global router
# (flow/wqu/routes.tcl) set before that route.
source [file dirname [info script]]/routes.tcl
trace add execution global_route enter close_top_routes
source [file dirname [info script]]/../route.tcl
