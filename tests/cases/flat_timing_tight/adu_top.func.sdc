source constraints/adu_top.func.sdc

# 700 ps of setup uncertainty, more than any placed path has to spare
set_clock_uncertainty -setup 700 [get_clocks clk]
