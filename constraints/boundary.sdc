# Partition input slew (ps): the largest that the top may deliver at each
# input interface of llr_part, at any corner. The values and their margins
# are derived in doc/spec.rst (port budgets).
set boundary_slew {
    {seq_valid seq_data* seq_die* seq_page_type* seq_read_index* seq_page_addr* seq_last
     fb_valid fb_data* fb_ok fb_last llr_ready}  60
    {cfg_req cfg_write cfg_addr* cfg_wdata* rst_n}  120
    {scan_en scan_in*}  240
}

# Slew at the partition clock pins (ps) that the trunk's pin buffers give at
# each corner. The partition's views are written with it, so that the clock
# latency behind the pin is that of the block in place.
set clock_pin_slew {SS 28 TT 20 FF 16}
