# The identifier register reads one bit off, which the registers run checks
s/32'h524C_0100/32'h524C_0101/
