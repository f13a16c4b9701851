# A cell connected by position ahead of the first wire, which the comparison does not read
0,/^ *wire /s//  INVx1_ASAP7_75t_R stray_inverter (stray_in, stray_out);\n&/
