# Inverted output buffer

# Swap the buffer that drives m_cfg_valid for an inverter
/^ BUF[A-Za-z0-9]*_ASAP7_75t_[RL] [^ ]+ \(\.A\(/ {
    N
    s/^ BUF[A-Za-z0-9]*_ASAP7_75t_([RL]) ([^\n]*\n +\.Y\(m_cfg_valid\)\);)/ INVx2_ASAP7_75t_\1 \2/
}
