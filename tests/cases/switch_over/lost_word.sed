# The eighth word of the first burst never leaves the pass-through
/^switch_over: (offer|out) 16255 000000a00000000a/d
