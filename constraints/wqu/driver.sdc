set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The partitions' timing views carry no slew limit on their pins, so the
# kit's 320 ps is set for every pin: a scan input from the north pins reached
# the refill's pin at 918 ps, and a hold buffer inside took 309 ps of it
# (run r12).
set_max_transition 320 [current_design]
