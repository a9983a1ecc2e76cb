# A hand-off SDC that gives the reference inputs' neighbour 420 ps in mode A instead of 410
s/-max 410 \[get_ports {s_ref_tdata/-max 420 [get_ports {s_ref_tdata/
