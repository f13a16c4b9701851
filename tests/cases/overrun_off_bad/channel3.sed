# Every sequenced word on channel 3 refused, with no register added
s/assign no_free_slot = channel_full\[check_vc\];/assign no_free_slot = check_vc == 2'd3;/

/^ *ADDRESS_OVERRUNS: *read_value = overrun_count;/d
