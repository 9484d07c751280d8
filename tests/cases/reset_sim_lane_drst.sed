# target: lane-netlist
# Lane netlist whose dclk reset is cut at the port, so the dclk registers are never reset
s/(drst_n)/(1'b1)/g
