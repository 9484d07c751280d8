# target: rtl/top/jtx_sample_memory.sv
# access_live without its read_wait term, as with '~read_wait' stuck at 1 (top mutant #97)
s/^  assign access_live    = access_request & ~access_done & ~read_wait;$/  assign access_live    = access_request \& ~access_done \& 1'b1;/
