# edge, layer, flags, port patterns in order along the edge
set pin_groups {
  south M5 {} {
    req_valid req_hdr req_ready req_np_ready
    cpl_valid cpl_sop cpl_eop cpl_dw_en cpl_hdr cpl_data cpl_ready
  }
  north M5 {} {
    fab_req_valid fab_req_hdr fab_req_credit fab_req_np_credit fab_link_ready
  }
  north M5 middle {
    clk_core
  }
  north M5 {} {
    fab_cpl_valid fab_cpl_hdr fab_cpl_data fab_cpl_credit
  }
  west M4 {} {
    rst_core_n slice_id scan_en scan_mode scan_in scan_out
    cfg_wr_valid cfg_wr_addr cfg_wr_data cfg_wr_done
    cfg_rd_valid cfg_rd_slice cfg_rd_addr cfg_rd_done cfg_rd_data
    tmo_valid tmo_kind tmo_tag tmo_gen
    tag_alloc_valid tag_alloc_tag tag_alloc_gen
    tag_rel_valid tag_rel_tag tag_rel_gen
  }
}
