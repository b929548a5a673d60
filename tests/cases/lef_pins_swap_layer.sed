s/^\(  \(PIN\|END\) \)bus_req_ready$/\1bus_rsp_valid/
t
s/^\(  \(PIN\|END\) \)bus_rsp_valid$/\1bus_req_ready/
/^  PIN reg_req$/,/^  END reg_req$/s/^\( *LAYER \)Metal2 ;$/\1Metal4 ;/
