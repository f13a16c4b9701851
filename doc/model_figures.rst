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
     - ``9b9a530da3bb52c3``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``486b55dd21f0b5d3``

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
     - 232.5 (``phy_rx_data[119]``)
     - 105.2 (``phy_rx_data[39]``)
     - 91.5 (``phy_rx_data[200]``)
     - 74.6 (``phy_rx_data[32]``)
   * - host inputs
     - ``clk_host``
     - 141.9 (``host_wa_ready``)
     - 208.4 (``host_rx_ready``)
     - 86.3 (``host_rx_ready``)
     - 127.5 (``host_tx_data[163]``)
   * - register port inputs
     - ``clk_host``
     - 213.3 (``reg_addr[9]``)
     - none in the model
     - 81.5 (``reg_addr[9]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 477.7 (``rst_host_n``)
     - none in the model
     - 190.0 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 701.5 (``rst_link_n``)
     - none in the model
     - 363.5 (``rst_link_n``)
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
     - 765.6 (``phy_tx_data[192]``)
     - 465.1 (``phy_tx_data[192]``)
     - 330.3 (``phy_tx_data[319]``)
     - 370.1 (``phy_tx_data[192]``)
     - 243.1 (``phy_tx_data[192]``)
     - 187.7 (``phy_tx_data[319]``)
   * - host outputs
     - ``clk_host``
     - 891.3 (``host_rx_data[30]``)
     - 599.0 (``host_rx_data[145]``)
     - 378.8 (``host_wa_addr[4]``)
     - 570.3 (``host_rx_data[37]``)
     - 358.2 (``host_rx_side[13]``)
     - 222.2 (``host_wa_addr[4]``)
   * - register port outputs
     - ``clk_host``
     - 866.8 (``reg_rdata[21]``)
     - 558.2 (``reg_rdata[8]``)
     - 422.8 (``reg_rdata[17]``)
     - 470.7 (``reg_rdata[9]``)
     - 302.0 (``reg_rdata[21]``)
     - 244.8 (``reg_rdata[17]``)

Clock pins: clock tree path from the pin to the registers, shortest to longest over the table, and minimum period (ps)

.. list-table::
   :header-rows: 1

   * - clock
     - tree path, slow
     - minimum period, slow
     - tree path, fast
     - minimum period, fast
   * - ``clk_host``
     - 236.3 to 347.0
     - 876.6
     - 146.9 to 224.4
     - 515.7
   * - ``clk_link``
     - 173.8 to 290.3
     - 869.3
     - 107.3 to 189.7
     - 471.8

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
