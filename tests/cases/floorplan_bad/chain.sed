# Scan chain 3 loses its link to its scan_out gate
s/ ( scan_out_gate_3 A )//
