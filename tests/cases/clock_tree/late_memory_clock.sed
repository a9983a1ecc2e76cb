# Hang bank 6 on the leaf of its own write enable register, behind its launching registers

# Keep the write enable register's clock net
/^ *[A-Za-z0-9_]* \\u_array\.u_gram\.ram_we\[6\]\$[^ ]*  *(\.CLK(/{
h
s/^.*(\.CLK(\([^)]*\)).*$/\1/
x
}

# Move the bank's clock pin from its own buffer onto that net
/^ *fakeram_256x128 \\u_array\.u_gram\.u_bank_6\.u_ram /,/;$/{
/\.clk(memory_clock[0-9]*)/{
G
s/\.clk(memory_clock[0-9]*)\(.*\)\n\(clknet_[A-Za-z0-9_]*\)$/.clk(\2)\1/
s/\n.*$//
}
}
