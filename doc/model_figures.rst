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
     - ``68506db41ded2e55``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``14f2ae8681d0d0ac``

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
     - 114.6 (``phy_rx_data[210]``)
     - 119.3 (``phy_rx_data[26]``)
     - 58.8 (``phy_rx_data[210]``)
     - 70.7 (``phy_rx_valid``)
   * - host inputs
     - ``clk_host``
     - 216.1 (``host_rx_ready``)
     - 206.7 (``host_tx_side[2]``)
     - 127.8 (``host_rx_ready``)
     - 135.7 (``host_tx_side[2]``)
   * - register port inputs
     - ``clk_host``
     - 198.7 (``reg_wdata[7]``)
     - none in the model
     - 70.0 (``reg_wdata[7]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 495.9 (``rst_host_n``)
     - none in the model
     - 196.8 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 522.1 (``rst_host_n``)
     - none in the model
     - 229.5 (``rst_host_n``)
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
     - 744.8 (``phy_tx_data[273]``)
     - 444.0 (``phy_tx_data[273]``)
     - 309.6 (``phy_tx_data[314]``)
     - 354.1 (``phy_tx_data[236]``)
     - 222.7 (``phy_tx_data[138]``)
     - 168.5 (``phy_tx_data[314]``)
   * - host outputs
     - ``clk_host``
     - 836.5 (``host_rx_data[27]``)
     - 556.0 (``host_rx_data[216]``)
     - 353.1 (``host_wa_addr[45]``)
     - 552.8 (``host_rx_data[33]``)
     - 334.4 (``host_rx_data[216]``)
     - 209.6 (``host_wa_addr[45]``)
   * - register port outputs
     - ``clk_host``
     - 1028.3 (``reg_rdata[5]``)
     - 730.3 (``reg_rdata[5]``)
     - 440.1 (``reg_ack``)
     - 506.7 (``reg_rdata[5]``)
     - 379.6 (``reg_rdata[5]``)
     - 261.4 (``reg_rdata[11]``)

Clock pins: clock tree path from the pin to the registers, shortest to longest over the table, and minimum period (ps)

.. list-table::
   :header-rows: 1

   * - clock
     - tree path, slow
     - minimum period, slow
     - tree path, fast
     - minimum period, fast
   * - ``clk_host``
     - 212.2 to 324.7
     - 889.4
     - 130.0 to 217.5
     - 516.3
   * - ``clk_link``
     - 138.1 to 256.9
     - 820.5
     - 85.1 to 181.7
     - 441.6

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
