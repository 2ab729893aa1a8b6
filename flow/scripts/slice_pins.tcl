# =============================================================================
# slice_pins.tcl  Slice pins on the west edge
# =============================================================================
# Every signal pin lies on the west edge, which abuts the top's interface
# strip. Bands run north to south in the order of the top column: dispatch
# from the miss-status table, invalidation, clock and reset, then the PTE
# channel towards the back end and the scan ports.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc band {from to} {
  upvar height height
  format "left:%.3f-%.3f" [expr {$from * $height}] [expr {$to * $height}]
}

set_io_pin_constraint -region [band 0.66 1.00] -pin_names {
  req_valid req_ready req_tag* req_vpn* req_asid* req_root* req_access* req_nocache
}
set_io_pin_constraint -region [band 0.54 0.66] -pin_names {
  inv_valid inv_ready inv_kind* inv_asid* inv_vpn* inv_ack
}
set_io_pin_constraint -region [band 0.50 0.54] -pin_names {
  clk rst_n scan_en
}
set_io_pin_constraint -region [band 0.06 0.50] -pin_names {
  pte_req_* pte_rsp_* pte_done_*
}
set_io_pin_constraint -region [band 0.00 0.06] -pin_names {
  scan_in* scan_out*
}
