rtl/sync_cell.v
rtl/clock_gate.v
rtl/reset_sync.v
rtl/clock_controller.v
rtl/ecrc_data_term.v
rtl/ecrc_advance.v
rtl/lcrc_term.v
rtl/sram_2clk_32x46.v
rtl/sram_256x64.v
rtl/sram_256x128.v
rtl/sram_256x32.v
rtl/sram_64x256.v
rtl/cdc_fifo.v
rtl/count_sync.v
rtl/settings_sync.v
rtl/tx_scheduler.v
rtl/reg_block.v
rtl/link_control.v
rtl/rx_checker.v
rtl/link_sequencer.v
rtl/rx_buffer.v
rtl/st_unit.v
rtl/risle_ll.v
