every_field every field drops the event of its clear's cycle, which at the ports reads as a correct clear one clk edge later
