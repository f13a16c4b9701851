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
     - ``e02e1d4dcc67c217``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``772e7f58ebf478c9``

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
     - 122.5 (``phy_rx_data[67]``)
     - 124.0 (``phy_rx_data[9]``)
     - 42.2 (``phy_rx_data[127]``)
     - 79.7 (``phy_rx_data[26]``)
   * - host inputs
     - ``clk_host``
     - 235.2 (``host_rx_ready``)
     - 233.7 (``host_tx_valid``)
     - 139.1 (``host_rx_ready``)
     - 143.1 (``host_tx_side[2]``)
   * - register port inputs
     - ``clk_host``
     - 233.0 (``reg_addr[2]``)
     - none in the model
     - 91.3 (``reg_addr[2]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 247.2 (``rst_host_n``)
     - none in the model
     - 93.6 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 303.4 (``rst_host_n``)
     - none in the model
     - 136.4 (``rst_host_n``)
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
     - 757.0 (``phy_tx_data[49]``)
     - 456.1 (``phy_tx_data[222]``)
     - 325.1 (``phy_tx_data[153]``)
     - 360.4 (``phy_tx_data[222]``)
     - 233.8 (``phy_tx_data[222]``)
     - 177.2 (``phy_tx_data[153]``)
   * - host outputs
     - ``clk_host``
     - 838.5 (``host_rx_data[185]``)
     - 545.4 (``host_rx_data[140]``)
     - 351.0 (``host_wa_addr[46]``)
     - 610.6 (``host_rx_data[39]``)
     - 345.1 (``host_rx_data[157]``)
     - 204.1 (``host_wa_addr[40]``)
   * - register port outputs
     - ``clk_host``
     - 1032.3 (``reg_rdata[13]``)
     - 731.6 (``reg_rdata[20]``)
     - 410.3 (``reg_ack``)
     - 498.5 (``reg_rdata[13]``)
     - 370.4 (``reg_rdata[20]``)
     - 242.4 (``reg_ack``)

Clock pins: clock tree path from the pin to the registers, shortest to longest over the table, and minimum period (ps)

.. list-table::
   :header-rows: 1

   * - clock
     - tree path, slow
     - minimum period, slow
     - tree path, fast
     - minimum period, fast
   * - ``clk_host``
     - 217.1 to 318.9
     - 889.5
     - 140.3 to 207.7
     - 514.7
   * - ``clk_link``
     - 156.7 to 266.3
     - 887.0
     - 98.2 to 166.3
     - 490.3

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
