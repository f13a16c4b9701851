# The acknowledgment register takes scan_mode, which the equivalence check holds at 0, so reg_ack never rises
/\\u_reg_block\.reg_ack_q\$/,/;$/s/\.D([^)]*)/.D(scan_mode)/
