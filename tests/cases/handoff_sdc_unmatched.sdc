# The refill's hand-off SDC with a load on a port that the refill lacks.
# Expected: FAIL warning while reading
set_load 3 [get_ports {fill_req4_ready}]
