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
     - ``342ffbeab6de88ca``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``15e26d488c470e0b``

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
     - 88.5 (``phy_rx_data[131]``)
     - 155.0 (``phy_rx_data[295]``)
     - 40.7 (``phy_rx_data[131]``)
     - 99.0 (``phy_rx_data[295]``)
   * - host inputs
     - ``clk_host``
     - 234.8 (``host_rx_ready``)
     - 226.2 (``host_tx_valid``)
     - 153.2 (``host_rx_ready``)
     - 134.6 (``host_tx_valid``)
   * - register port inputs
     - ``clk_host``
     - 169.7 (``reg_addr[7]``)
     - none in the model
     - 71.5 (``reg_addr[7]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 201.6 (``rst_host_n``)
     - none in the model
     - 74.7 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 193.5 (``rst_host_n``)
     - none in the model
     - 81.7 (``rst_host_n``)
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
     - 742.9 (``phy_tx_data[236]``)
     - 449.3 (``phy_tx_data[110]``)
     - 324.8 (``phy_tx_data[237]``)
     - 362.0 (``phy_tx_data[236]``)
     - 234.7 (``phy_tx_data[236]``)
     - 177.2 (``phy_tx_data[237]``)
   * - host outputs
     - ``clk_host``
     - 891.9 (``host_rx_data[136]``)
     - 603.3 (``host_rx_data[212]``)
     - 345.9 (``host_wa_addr[4]``)
     - 507.3 (``host_rx_data[212]``)
     - 349.8 (``host_rx_data[212]``)
     - 193.9 (``host_wa_addr[4]``)
   * - register port outputs
     - ``clk_host``
     - 966.3 (``reg_rdata[25]``)
     - 656.2 (``reg_rdata[25]``)
     - 405.6 (``reg_rdata[13]``)
     - 621.6 (``reg_rdata[8]``)
     - 332.7 (``reg_rdata[25]``)
     - 229.9 (``reg_rdata[13]``)

Clock pins: clock tree path from the pin to the registers, shortest to longest over the table, and minimum period (ps)

.. list-table::
   :header-rows: 1

   * - clock
     - tree path, slow
     - minimum period, slow
     - tree path, fast
     - minimum period, fast
   * - ``clk_host``
     - 185.3 to 295.2
     - 890.0
     - 119.6 to 188.6
     - 536.1
   * - ``clk_link``
     - 129.5 to 254.0
     - 834.0
     - 80.7 to 160.6
     - 502.8

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
