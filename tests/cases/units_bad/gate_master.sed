# The first AND2 gate of u_tx_scheduler becomes an OR2 gate, whose pins have the same names
0,/^\( *\)AND2x2\(_ASAP7_75t_[A-Z]* \\u_tx_scheduler\.\)/s//\1OR2x2\2/
