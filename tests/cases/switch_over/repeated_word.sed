# The eighteenth word of the first burst leaves again in place of the nineteenth
s/^(switch_over: out 27442) 000000a0000000155a5a5a5a0002899b$/\1 000000a0000000145a5a5a5a00026aac/
