# target: rtl/lane/jtx_lane_regs.sv
# access_valid takes accept while drst_n is low, as with drst_n stuck at 1
s/^      access_valid  <= 1'b0;$/      access_valid  <= accept;/
