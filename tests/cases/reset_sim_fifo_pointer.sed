# target: rtl/lane/jtx_phase_fifo.sv
# Phase FIFO write pointer without its reset
/^      write_pointer <= '0;$/d
