# The first high phase on smp_b_clk cut to 300 ps
s/^switch_over: fall 48799$/switch_over: fall 48082/
