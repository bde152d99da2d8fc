# Functional mode with aclk asynchronous to clk_samp

# Cut every transfer between the two clocks, as constraints that lost the divider's relation
# would, so that the window has no path to measure.
source constraints/func.sdc
set_clock_groups -asynchronous -group aclk -group clk_samp
