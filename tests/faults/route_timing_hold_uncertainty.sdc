# Deliberate test fault: the partition's functional constraints with 0.5 ns of hold uncertainty on clk_core.
# make route-timing-fault shows the last timing of the final route failing on it.

source constraints/rdet_part_func.sdc
set_clock_uncertainty -hold 0.5 [get_clocks clk_core]
