# edge, layer, flags, port patterns in order along the edge
set pin_groups {
  south M5 align {
    req?_* cpl?_*
  }
  north M5 align {
    fab_req?_* fab_link?_* fab_cpl?_*
  }
  north M5 middle {
    clk_core
  }
  west M4 {} {
    rst_core_n clk_ref rst_ref_n scan_en scan_mode scan_in scan_out
    cfg_in_valid cfg_in_data cfg_in_ready cfg_out_valid cfg_out_data cfg_out_ready
  }
}
