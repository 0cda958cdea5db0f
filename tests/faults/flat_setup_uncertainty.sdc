# Deliberate test fault: the functional constraints with 5 ns of setup uncertainty on clk_core.
# Run scripts/flat_timing.sh --placed --modes func --corners slow --sdc tests/faults/flat_setup_uncertainty.sdc
# --expect-fail setup --out build/sta/flat_fault to see the flat check fail on negative setup slack.

source constraints/rdet_top_func.sdc
set_clock_uncertainty -setup 5.0 [get_clocks clk_core]
