set_load 3 [all_outputs]
# The refill's outputs into the bank row and the band cross the south channel
# to a repeater or register 35 to 95 um away. The top loaded them with up to
# 24.0 fF (fill_wr_data) and 32.1 fF (init_done), and fill_wr_data[44]'s
# INVx1 read 323.5 ps at the pin at SS with 24.0 fF on a 3 fF budget (run
# r24). They take the top's load here, so that the refill sizes their drivers.
set_load 35 [get_ports {fill_wr_data[*] fill_wr_queue[*] fill_wr_valid[*] fill_wr_status[*] fill_req*_ready init_done}]
