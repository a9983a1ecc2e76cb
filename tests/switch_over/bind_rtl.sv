// Switch-over monitor on the RTL

bind dpd_estimator switch_monitor u_switch_monitor (
  .root         (u_clk.smp_root),
  .smp_a_clk    (smp_a_clk),
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .smp_rst_n    (smp_rst_n),
  .s_ref_tdata  (s_ref_tdata),
  .s_ref_tvalid (s_ref_tvalid),
  .s_ref_tready (s_ref_tready),
  .m_ref_tdata  (m_ref_tdata),
  .m_ref_tvalid (m_ref_tvalid),
  .m_ref_tready (m_ref_tready),
  .s_cfg_data   (s_cfg_data),
  .s_cfg_valid  (s_cfg_valid),
  .s_cfg_ready  (s_cfg_ready),
  .m_cfg_data   (m_cfg_data),
  .m_cfg_valid  (m_cfg_valid),
  .m_cfg_ready  (m_cfg_ready),
  .m_coef_addr  (m_coef_addr),
  .m_coef_data  (m_coef_data),
  .m_coef_last  (m_coef_last),
  .m_coef_valid (m_coef_valid),
  .m_coef_ready (m_coef_ready)
);
