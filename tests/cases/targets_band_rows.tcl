set utilization 0.56
set channel_gap 8.0
set channel_halo 2.0
set phy_band_rows 6
