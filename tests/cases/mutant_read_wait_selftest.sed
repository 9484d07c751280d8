# target: rtl/top/jtx_sample_memory.sv
# access_rdata loaded with access_done instead of read_wait, a cycle after the macro's word
s/^    if (read_wait)$/    if (access_done)/
