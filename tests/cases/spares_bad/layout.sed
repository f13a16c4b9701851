# Spare cells at fault: group g00 without its NAND2, the buffer of g01 cut from its tie, the first inverter of g02
# driving its tie net, and every group moved to the die's lower-left corner
/^ *- spare_g00_nand2_0 /d
s/ ( spare_g00_nand2_0 [A-Z0-9]* )//g
s/ ( spare_g01_buf_0 A )//
s/( spare_g02_tielo_0 L )/& ( spare_g02_inv_0 Y )/
/^ *- spare_g[0-9]*_[a-z0-9]*_[0-9]* /s/+ \([A-Z]*\) ( [0-9-]* [0-9-]* )/+ \1 ( 0 0 )/
