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
     - ``f72645228b887942``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``672727a55b6e5c0a``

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
     - 90.8 (``phy_rx_data[142]``)
     - 153.8 (``phy_rx_data[0]``)
     - 41.0 (``phy_rx_data[142]``)
     - 100.0 (``phy_rx_data[193]``)
   * - host inputs
     - ``clk_host``
     - 220.7 (``host_rx_ready``)
     - 227.6 (``host_tx_side[3]``)
     - 130.9 (``host_rx_ready``)
     - 131.3 (``host_tx_side[3]``)
   * - register port inputs
     - ``clk_host``
     - 173.0 (``reg_wdata[10]``)
     - none in the model
     - 65.8 (``reg_wdata[10]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 263.9 (``rst_host_n``)
     - none in the model
     - 104.9 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 254.3 (``rst_host_n``)
     - none in the model
     - 113.2 (``rst_host_n``)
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
     - 739.6 (``phy_tx_data[238]``)
     - 440.6 (``phy_tx_data[199]``)
     - 305.0 (``phy_tx_data[295]``)
     - 355.2 (``phy_tx_data[238]``)
     - 227.9 (``phy_tx_data[238]``)
     - 168.8 (``phy_tx_data[295]``)
   * - host outputs
     - ``clk_host``
     - 893.4 (``host_rx_data[143]``)
     - 581.2 (``host_rx_data[240]``)
     - 347.4 (``host_wa_addr[3]``)
     - 598.2 (``host_rx_data[143]``)
     - 346.1 (``host_rx_data[56]``)
     - 195.5 (``host_wa_addr[3]``)
   * - register port outputs
     - ``clk_host``
     - 919.0 (``reg_ack``)
     - 616.2 (``reg_ack``)
     - 405.4 (``reg_rdata[20]``)
     - 489.9 (``reg_rdata[29]``)
     - 315.4 (``reg_ack``)
     - 234.3 (``reg_rdata[19]``)

Clock pins: clock tree path from the pin to the registers, shortest to longest over the table, and minimum period (ps)

.. list-table::
   :header-rows: 1

   * - clock
     - tree path, slow
     - minimum period, slow
     - tree path, fast
     - minimum period, fast
   * - ``clk_host``
     - 163.2 to 295.3
     - 889.2
     - 103.0 to 189.4
     - 547.8
   * - ``clk_link``
     - 126.5 to 250.6
     - 877.3
     - 79.2 to 159.0
     - 490.2

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
