# target: rtl/lane/jtx_lane_regs.sv
# LANE_CMD decoded as a register held in dclk, so every access to it takes LANE_CTRL's 6 pclk cycles
s/^    return addr == ADDR_LANE_CMD || addr\[7\] ||$/    return addr[7] ||/
