# Tie one flop's scan input low, which cuts its chain in two
/^ SDFH[^ ]* \\u_array\.column_base\[1\]\$_DFF_P_ /,/;/ s/\.SI\([^)]*\)/.SI(1'b0)/
