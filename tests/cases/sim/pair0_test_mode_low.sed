# The first partition's test_mode pin tied low in a copy of the top's netlist
0,/\.test_mode(net[0-9]*)/s//.test_mode(1'b0)/
