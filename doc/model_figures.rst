.. Generated file: written by scripts/model_figures.py (make model-figures) from views/risle_ll_slow.lib and views/risle_ll_fast.lib. Do not edit.

Figures of the block's timing models, in ps (the models' ``time_unit``), counted from the clock edge at the block's clock pin. Setup and hold are the largest value over the whole table of every arc of the group (every slew index, rise and fall). Clock-to-output is given as the largest and the smallest over the whole table (every clock slew and load index, rise and fall), and as the largest at the smallest load index, which is the port's own capacitance, so no load outside the block. The port that sets each figure is named.

.. list-table::
   :header-rows: 1

   * - corner
     - model
     - library
     - nominal
     - SHA-256 (first 16 digits)
   * - slow
     - ``views/risle_ll_slow.lib``
     - ``risle_ll_slow``
     - 0.63 V, 100.0 C
     - ``882be8f71c62955c``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``dac5684b20ea0d4c``

Interface groups, by prefix and direction:

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - ports
     - names
   * - clocks
     - input
     - 3
     - ``clk_host``, ``clk_link``, ``clk_scan``
   * - PHY inputs
     - input
     - 321
     - ``phy_rx_data[319:0]``, ``phy_rx_valid``
   * - PHY outputs
     - output
     - 321
     - ``phy_tx_data[319:0]``, ``phy_tx_valid``
   * - host inputs
     - input
     - 283
     - ``host_rx_ready``, ``host_tx_data[255:0]``, ``host_tx_side[23:0]``, ``host_tx_valid``, ``host_wa_ready``
   * - host outputs
     - output
     - 350
     - ``host_rx_data[255:0]``, ``host_rx_side[23:0]``, ``host_rx_valid``, ``host_tx_ready[3:0]``, ``host_wa_addr[63:0]``, ``host_wa_valid``
   * - register port inputs
     - input
     - 44
     - ``reg_addr[9:0]``, ``reg_req``, ``reg_wdata[31:0]``, ``reg_write``
   * - register port outputs
     - output
     - 33
     - ``reg_ack``, ``reg_rdata[31:0]``
   * - resets
     - input
     - 2
     - ``rst_host_n``, ``rst_link_n``
   * - scan and test inputs
     - input
     - 19
     - ``scan_capture_host``, ``scan_en``, ``scan_in[15:0]``, ``scan_mode``
   * - scan outputs
     - output
     - 16
     - ``scan_out[15:0]``

Inputs: largest setup and hold constraint (ps) against the related clock

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - PHY inputs
     - ``clk_link``
     - 83.4 (``phy_rx_data[210]``)
     - 159.4 (``phy_rx_valid``)
     - 31.9 (``phy_rx_data[319]``)
     - 107.8 (``phy_rx_valid``)
   * - host inputs
     - ``clk_host``
     - 193.7 (``host_rx_ready``)
     - 262.1 (``host_tx_side[2]``)
     - 114.2 (``host_rx_ready``)
     - 157.2 (``host_tx_side[2]``)
   * - register port inputs
     - ``clk_host``
     - 200.4 (``reg_wdata[7]``)
     - none in the model
     - 69.0 (``reg_wdata[7]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 487.9 (``rst_host_n``)
     - none in the model
     - 190.1 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 510.1 (``rst_host_n``)
     - none in the model
     - 219.5 (``rst_host_n``)
     - none in the model

Outputs: clock-to-output delay (ps) from the related clock

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - largest, slow
     - largest unloaded, slow
     - smallest, slow
     - largest, fast
     - largest unloaded, fast
     - smallest, fast
   * - PHY outputs
     - ``clk_link``
     - 788.0 (``phy_tx_data[273]``)
     - 487.0 (``phy_tx_data[273]``)
     - 333.8 (``phy_tx_data[178]``)
     - 381.9 (``phy_tx_data[236]``)
     - 253.8 (``phy_tx_data[273]``)
     - 190.8 (``phy_tx_data[178]``)
   * - host outputs
     - ``clk_host``
     - 851.7 (``host_rx_data[13]``)
     - 611.2 (``host_rx_side[7]``)
     - 374.6 (``host_wa_addr[11]``)
     - 560.3 (``host_rx_data[163]``)
     - 364.0 (``host_rx_data[222]``)
     - 219.4 (``host_wa_addr[11]``)
   * - register port outputs
     - ``clk_host``
     - 1066.3 (``reg_rdata[5]``)
     - 768.1 (``reg_rdata[5]``)
     - 468.7 (``reg_ack``)
     - 524.9 (``reg_rdata[5]``)
     - 397.3 (``reg_rdata[5]``)
     - 276.7 (``reg_ack``)

Clock pins: clock tree path from the pin to the registers, shortest to longest over the table, and minimum period (ps)

.. list-table::
   :header-rows: 1

   * - clock
     - tree path, slow
     - minimum period, slow
     - tree path, fast
     - minimum period, fast
   * - ``clk_host``
     - 234.8 to 328.2
     - 881.6
     - 146.5 to 217.8
     - 535.2
   * - ``clk_link``
     - 176.1 to 264.9
     - 883.6
     - 109.8 to 168.4
     - 472.7

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
