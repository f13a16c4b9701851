# The B input of the first AND2 gate of u_tx_scheduler moves to the net of its A input
0,/^ *AND2x2_ASAP7_75t_[A-Z]* \\u_tx_scheduler\./{
    /^ *AND2x2_ASAP7_75t_[A-Z]* \\u_tx_scheduler\./{
        N
        N
        N
        s/\.A(\([^)]*\)),\n\( *\)\.B([^)]*)/.A(\1),\n\2.B(\1)/
    }
}
