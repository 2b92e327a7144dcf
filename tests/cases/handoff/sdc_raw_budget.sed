# the mesh inputs get the bare 470 ps budget, without the clock arrival at the port registers
s/^\(set_input_delay -clock core_clk -max \)[0-9.]*\( \$mesh_inputs\)$/\1470\2/
