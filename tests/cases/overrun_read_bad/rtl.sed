# OVERRUNS read returns the credit counts
s/ADDRESS_OVERRUNS: *read_value = overrun_count;/ADDRESS_OVERRUNS:       read_value = credits_available;/

# Gray code taken for binary in the host domain
s/count_q <= gray_to_binary(gray_sync\[channel\*WIDTH +: WIDTH\]);/count_q <= gray_sync[channel*WIDTH +: WIDTH];/
