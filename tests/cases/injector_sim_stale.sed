# target: rtl/lane/jtx_injector.sv
# Mask table reads as continuous assignments of select_entry
/^ *always_comb begin$/{
N
N
s/^\( *\)always_comb begin\n *\(read_entry\|current_entry\) = \(select_entry([a-z_]*);\)\n *end$/\1assign \2 = \3/
}
