# Cursor bank partition
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64}
set partitions {}

set die {0 0 108 108}
set core {1.08 1.08 106.92 106.92}
set target_utilization 0.52
set macro_halo 2.16
# SRAMs too narrow for the core's 5.4 um M5 strap pitch (partition grid)
set dense_strap_macros {}

set min_layer M2
set max_layer M6
set pin_layers {M4 M5}

set place_density 0.62

# The B3 update logic is placed with padding, which keeps its region at lower
# density for the loop's later ECO.
set sparse_cells {u_cursor/*}
set sparse_padding 2

# No area is closed to the global placer alone, and registers may lie
# anywhere in the core.
set place_only_blockages {}
set repair_blockages {}
set register_area {}

# Twelve chains of at most 600 hold every flop of the bank (about 5,400).
set scan_domains {clk {0 1 2 3 4 5 6 7 8 9 10 11}}
set scan_chain_limit 600
set scan_skip {}
set scan_not_last {}

set cursor_loop_pins {u_cursor/d1_c*/D u_cursor/d1_a*/D}
# Repair holds the loop to 150 ps: the design plan's 100 ps at sign-off, plus
# about 28 ps lost from placement to sign-off (run r14) and 22 ps to the b0 ECO
# (run r22). Left to the 10 ps setup margin, the loop kept 82 ps after the
# clock tree (run r26), and seven buffers raised it to 140 ps.
set loop_margin 150

set unconstrained_waived {}

# Clock tree and repair
set clock_min_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set partition_clock_names {}
set partition_clock_hub {}
set partition_clock_step 0
set clock_obstruction_aware 0
# SRAM clock pins hang on the register tree's nearest leaf (cts.tcl). The
# register files clock on rclk and wclk: with clk alone listed, the tree
# builder put its 128x64 register file on a macro tree of its own, and in the
# refill a chain of six delay buffers clocked its rclk 100.6 ps after
# the return buffer's SRAM, the whole of the flat skew (run r12).
set macro_clock_names {clk rclk wclk}
set setup_margin 10
set hold_margin 15
# Routed timing closed without an ECO (run r11).
set routed_timing_eco 0

# Global route
set clock_ndr_trunk_only 0
set routing_adjustment {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
