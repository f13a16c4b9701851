# Full-channel condition held false
s/assign no_free_slot = channel_full\[check_vc\];/assign no_free_slot = 1'b0;/

# Overrun count left out of the read data
/^ *ADDRESS_OVERRUNS: *read_value = overrun_count;/d
