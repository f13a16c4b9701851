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
     - ``837c71f95441eca0``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``7c057daddc28ebf0``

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
     - 84.0 (``phy_rx_data[210]``)
     - 155.6 (``phy_rx_valid``)
     - 32.2 (``phy_rx_data[319]``)
     - 106.5 (``phy_rx_valid``)
   * - host inputs
     - ``clk_host``
     - 193.7 (``host_rx_ready``)
     - 262.1 (``host_tx_side[2]``)
     - 114.3 (``host_rx_ready``)
     - 157.2 (``host_tx_side[2]``)
   * - register port inputs
     - ``clk_host``
     - 204.0 (``reg_wdata[7]``)
     - none in the model
     - 71.2 (``reg_wdata[7]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 479.7 (``rst_host_n``)
     - none in the model
     - 186.5 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 499.1 (``rst_host_n``)
     - none in the model
     - 214.7 (``rst_host_n``)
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
     - 787.4 (``phy_tx_data[273]``)
     - 486.4 (``phy_tx_data[273]``)
     - 333.4 (``phy_tx_data[178]``)
     - 381.5 (``phy_tx_data[236]``)
     - 253.4 (``phy_tx_data[273]``)
     - 190.5 (``phy_tx_data[178]``)
   * - host outputs
     - ``clk_host``
     - 851.7 (``host_rx_data[13]``)
     - 611.1 (``host_rx_side[7]``)
     - 374.6 (``host_wa_addr[11]``)
     - 560.3 (``host_rx_data[163]``)
     - 364.1 (``host_rx_data[222]``)
     - 219.4 (``host_wa_addr[11]``)
   * - register port outputs
     - ``clk_host``
     - 1042.8 (``reg_rdata[1]``)
     - 748.7 (``reg_rdata[1]``)
     - 456.2 (``reg_ack``)
     - 513.5 (``reg_rdata[5]``)
     - 386.6 (``reg_rdata[1]``)
     - 269.7 (``reg_rdata[3]``)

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
     - 875.9
     - 146.0 to 217.8
     - 530.8
   * - ``clk_link``
     - 175.9 to 258.7
     - 851.1
     - 109.5 to 166.1
     - 473.4

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
