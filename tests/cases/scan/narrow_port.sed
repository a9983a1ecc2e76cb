# Narrow the scan output bus by one bit, which leaves chain 15 without its port
s/^ output \[15:0\] scan_out;/ output [14:0] scan_out;/
