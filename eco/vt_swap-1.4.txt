crossing                   synchronizer                       settling ps   MTBF (y)  first stage
load_acknowledge           u_hash_control.u_load_ack_sync           834.6        432  swapped
channel_state              u_buffer0.u_chan_state_sync              859.0   1.28e+03  swapped
channel_state              u_buffer3.u_chan_state_sync              860.1   1.36e+03  swapped
channel_state              u_buffer2.u_chan_state_sync              858.0   1.44e+03  swapped
read_pointer               u_buffer1.u_read_ptr_sync                850.9   1.74e+03  swapped
channel_state              u_buffer1.u_chan_state_sync              867.4   1.93e+03  swapped
read_pointer               u_buffer0.u_read_ptr_sync                857.9    2.4e+03  swapped
read_pointer               u_buffer2.u_read_ptr_sync                859.3   2.56e+03  swapped
read_pointer               u_buffer3.u_read_ptr_sync                867.4    3.7e+03  swapped
channel_reset_seen         u_buffer3.u_chan_state_sync              862.7    1.2e+06  swapped
channel_reset_seen         u_buffer0.u_chan_state_sync              868.2   1.54e+06  swapped
hash_channel_reset_seen    u_hash_control.u_chan_rst_sync           868.9   1.59e+06  swapped
channel_reset_seen         u_buffer2.u_chan_state_sync              869.7   1.65e+06  swapped
channel_reset_seen         u_buffer1.u_chan_state_sync              869.8   1.65e+06  swapped
reset_release              u_core_reset_sync                        884.3   6.41e+06  swapped
core_state                 u_buffer1.u_core_state_sync             1100.9   1.08e+08  swapped
egress_register_request    u_egress0.u_request_sync                1085.7   1.24e+08  swapped
egress_load_request        u_egress2.u_request_sync                1097.7   1.37e+08  swapped
write_pointer              u_buffer1.u_write_ptr_sync              1099.8    1.5e+08  swapped
core_state                 u_buffer3.u_core_state_sync             1112.7   1.53e+08  swapped
write_pointer              u_buffer2.u_write_ptr_sync              1102.7   1.72e+08  swapped
core_state                 u_buffer2.u_core_state_sync             1116.7   1.73e+08  swapped
core_state                 u_buffer0.u_core_state_sync             1118.0    1.8e+08  swapped
egress_load_request        u_egress0.u_request_sync                1109.1    2.3e+08  swapped
write_pointer              u_buffer3.u_write_ptr_sync              1110.0    2.4e+08  swapped
egress_load_request        u_egress3.u_request_sync                1110.5   2.45e+08  swapped
egress_register_request    u_egress1.u_request_sync                1113.2   2.89e+08  swapped
egress_load_request        u_egress1.u_request_sync                1114.1   2.89e+08  swapped
egress_register_request    u_egress2.u_request_sync                1112.4   2.91e+08  swapped
egress_register_request    u_egress3.u_request_sync                1113.9   3.16e+08  swapped
write_pointer              u_buffer0.u_write_ptr_sync              1119.3   3.66e+08  swapped
core_reset_seen            u_buffer2.u_core_state_sync             1105.7   9.85e+10  swapped
core_reset_seen            u_buffer0.u_core_state_sync             1116.0   1.58e+11  swapped
core_reset_seen            u_buffer1.u_core_state_sync             1116.1   1.58e+11  swapped
core_reset_seen            u_buffer3.u_core_state_sync             1116.5   1.61e+11  swapped
reset_release              u_chan_reset_sync                       1127.6   5.35e+11  swapped
stall_count                u_csr.u_stall_count_sync                1837.7   4.28e+22  kept
error_acknowledge          u_csr.u_error_ack_sync                  1842.4   6.76e+22  kept
error_flag                 u_csr.u_error_flag_sync                 1853.2   7.78e+22  kept
limit_acknowledge          u_csr.u_limit_ack_sync                  1861.7   1.12e+23  kept
reset_release              u_reg_reset_sync                        1881.8   7.75e+26  kept
scan_enable                u_chan_occ.u_scan_en_sync               1139.4        inf  kept
scan_enable                u_core_occ.u_scan_en_sync                887.4        inf  kept
scan_enable                u_reg_occ.u_scan_en_sync                1887.2        inf  kept
24 synchronizers, 107 first stages in eco/vt_swap-1.4.csv
PASS
