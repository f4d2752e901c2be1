# Bad input for the flat timing check: a setup uncertainty of 600 ps on clk,
# which no path at 1.111 ns can meet
set_clock_uncertainty -setup 600 [get_clocks clk]
