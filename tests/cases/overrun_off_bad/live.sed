# Overrun count left out of the read data, full-channel condition left live
/^ *ADDRESS_OVERRUNS: *read_value = overrun_count;/d
