# The two inputs of the first AND2 gate of u_tx_scheduler change places, with every name and master kept
0,/^ *AND2x2_ASAP7_75t_[A-Z]* \\u_tx_scheduler\./{
    /^ *AND2x2_ASAP7_75t_[A-Z]* \\u_tx_scheduler\./{
        N
        N
        N
        s/\.A(\([^)]*\)),\n\( *\)\.B(\([^)]*\))/.A(\3),\n\2.B(\1)/
    }
}
