# Put every buffer of the clock trees on the smallest RVT buffer
s/^\( *\)BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \(clkbuf_\)/\1BUFx2_ASAP7_75t_R \2/
