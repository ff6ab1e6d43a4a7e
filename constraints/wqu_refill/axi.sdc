# AXI read master, wired straight to the top's south pins: the top's 550 ps
# budget plus 50 ps of wire inside the top
set_input_delay {*}$clk_ref -max 600 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
# The inputs' hold budget keeps 30 ps for the top's tree. The top reaches the
# refill at the top's mean arrival at SS; at FF its tree and the refill's scale
# apart, and these inputs, with no flop at the top, missed hold by 11.9 ps there
# with the refill's own +9.6 ps (run r10). Their hold buffers go inside the
# refill, whose rows lie beside the pins, not in the top's strip under it.
set_input_delay {*}$clk_ref -min -30 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set_output_delay {*}$clk_ref -max 600 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_output_delay {*}$clk_ref -min 0 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
