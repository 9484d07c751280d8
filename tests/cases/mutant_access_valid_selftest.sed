# target: rtl/lane/jtx_lane_regs.sv
# request_armed without its reset, so a cfg_req held through drst_n is never taken
/^      request_armed <= 1'b1;$/d
