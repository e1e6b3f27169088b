# file: pollux_prml.lef
s/RECT  0 667.6 0.3 668.6 ;/RECT  0 673.04 0.3 674.04 ;/
