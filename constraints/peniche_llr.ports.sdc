# peniche_llr port groups, by interface

set stream_in [get_ports {seq?_valid seq?_data* seq?_die* seq?_page_type* seq?_read_index* seq?_page_addr* seq?_last
                          fb?_valid fb?_data* fb?_ok fb?_last llr?_ready}]
set llr_out [get_ports {llr?_valid llr?_data* llr?_last}]
set rs_in [get_ports {rs_valid rs_data* rs_stripe rs_die* rs_first rs_last rb_ready}]
set ready_out [get_ports {seq?_ready fb?_ready rs_ready rb_valid rb_data* rb_index rb_last}]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                       s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                        s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set resets [get_ports {rst_n aresetn}]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
