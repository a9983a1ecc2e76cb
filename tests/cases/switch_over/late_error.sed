# The bench reports an error after the power-up reset
/^switch_over: rise 30493$/a BENCH ERROR 30.493 ns: handshake outputs 001 of domain 1 high while in reset
