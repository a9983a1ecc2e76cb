# Turn every logic cell into its SLVT twin, leaving registers, clock gates and physical cells
/DFF\|SDF\|ICG\|TAPCELL\|FILLER\|DECAP/!s/^\( *[A-Za-z0-9]*\)_ASAP7_75t_[RL] /\1_ASAP7_75t_SL /
