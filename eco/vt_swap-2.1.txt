crossing                   synchronizer                       settling ps   MTBF (y)  first stage
read_pointer               u_buffer1.u_read_ptr_sync                619.5     0.0288  swapped
load_acknowledge           u_hash_control.u_load_ack_sync           648.3     0.0376  swapped
channel_state              u_buffer2.u_chan_state_sync              664.0      0.116  swapped
channel_state              u_buffer3.u_chan_state_sync              666.0      0.121  swapped
channel_state              u_buffer1.u_chan_state_sync              668.7      0.137  swapped
channel_state              u_buffer0.u_chan_state_sync              664.7      0.147  swapped
read_pointer               u_buffer2.u_read_ptr_sync                659.3      0.177  swapped
read_pointer               u_buffer0.u_read_ptr_sync                660.5      0.187  swapped
read_pointer               u_buffer3.u_read_ptr_sync                665.8      0.238  swapped
channel_reset_seen         u_buffer3.u_chan_state_sync              664.2        111  swapped
channel_reset_seen         u_buffer2.u_chan_state_sync              664.6        113  swapped
hash_channel_reset_seen    u_hash_control.u_chan_rst_sync           666.2        121  swapped
channel_reset_seen         u_buffer1.u_chan_state_sync              669.0        138  swapped
channel_reset_seen         u_buffer0.u_chan_state_sync              669.2        139  swapped
reset_release              u_core_reset_sync                        658.0        167  swapped
write_pointer              u_buffer1.u_write_ptr_sync               811.0        180  swapped
core_state                 u_buffer0.u_core_state_sync              856.9        920  swapped
write_pointer              u_buffer2.u_write_ptr_sync               848.4        995  swapped
core_state                 u_buffer3.u_core_state_sync              858.7        996  swapped
egress_load_request        u_egress3.u_request_sync                 848.9   1.02e+03  swapped
core_state                 u_buffer1.u_core_state_sync              865.7   1.13e+03  swapped
egress_load_request        u_egress1.u_request_sync                 852.1   1.18e+03  swapped
core_state                 u_buffer2.u_core_state_sync              867.0   1.24e+03  swapped
egress_load_request        u_egress2.u_request_sync                 860.3   1.71e+03  swapped
write_pointer              u_buffer3.u_write_ptr_sync               860.6   1.74e+03  swapped
egress_register_request    u_egress1.u_request_sync                 861.2   1.88e+03  swapped
egress_register_request    u_egress3.u_request_sync                 862.4   2.01e+03  swapped
egress_load_request        u_egress0.u_request_sync                 864.7    2.1e+03  swapped
egress_register_request    u_egress2.u_request_sync                 864.3   2.13e+03  swapped
write_pointer              u_buffer0.u_write_ptr_sync               866.8   2.31e+03  swapped
egress_register_request    u_egress0.u_request_sync                 866.9   2.33e+03  swapped
core_reset_seen            u_buffer0.u_core_state_sync              856.5   9.01e+05  swapped
core_reset_seen            u_buffer2.u_core_state_sync              860.8    1.1e+06  swapped
core_reset_seen            u_buffer1.u_core_state_sync              864.2   1.28e+06  swapped
core_reset_seen            u_buffer3.u_core_state_sync              869.3   1.62e+06  swapped
reset_release              u_chan_reset_sync                        879.1   5.05e+06  swapped
error_acknowledge          u_csr.u_error_ack_sync                  1439.8   3.96e+14  kept
stall_count                u_csr.u_stall_count_sync                1448.0   4.55e+14  kept
limit_acknowledge          u_csr.u_limit_ack_sync                  1450.1   5.03e+14  kept
error_flag                 u_csr.u_error_flag_sync                 1465.2   9.22e+14  kept
reset_release              u_reg_reset_sync                        1481.1   7.01e+18  kept
scan_enable                u_chan_occ.u_scan_en_sync                888.2        inf  kept
scan_enable                u_core_occ.u_scan_en_sync                689.6        inf  kept
scan_enable                u_reg_occ.u_scan_en_sync                1486.5        inf  kept
24 synchronizers, 107 first stages in eco/vt_swap-2.1.csv
PASS
