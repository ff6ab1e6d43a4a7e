# The refill's hand-off SDC with 5 ps more setup uncertainty, which the
# original constraints don't have.
# Expected: FAIL setup slack differs
set_clock_uncertainty -setup 40 [get_clocks clk]
