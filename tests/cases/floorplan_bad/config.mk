# Settings that check_floorplan must reject, read over flow/config.mk: port A's clock and frame pads
# are swapped and the upper banks are turned by 180 degrees, so their pins face away from the channel
export IO_SOUTH_PINS = \
  u_pad_sa_data_0 u_pad_sa_data_1 u_pad_sa_data_2 u_pad_sa_data_3 u_pad_sa_frame u_pad_sa_clk \
  u_pad_sa_data_4 u_pad_sa_data_5 u_pad_sa_data_6 u_pad_sa_data_7 \
  u_pad_iovss_0 u_pad_iovdd_0 u_pad_vss_0 u_pad_vdd_0 \
  u_pad_sb_data_0 u_pad_sb_data_1 u_pad_sb_data_2 u_pad_sb_data_3 u_pad_sb_clk u_pad_sb_frame \
  u_pad_sb_data_4 u_pad_sb_data_5 u_pad_sb_data_6 u_pad_sb_data_7 \
  u_pad_iovss_1 u_pad_iovdd_1 u_pad_vss_1 u_pad_vdd_1 \
  u_pad_mo_data_0 u_pad_mo_data_1 u_pad_mo_data_2 u_pad_mo_data_3 u_pad_mo_clk u_pad_mo_valid \
  u_pad_mo_data_4 u_pad_mo_data_5 u_pad_mo_data_6 u_pad_mo_data_7
export PTX_BANK_UPPER = R180
