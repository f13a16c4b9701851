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
     - ``2fc9257e471beb4b``
   * - fast
     - ``views/risle_ll_fast.lib``
     - ``risle_ll_fast``
     - 0.77 V, 0.0 C
     - ``64adcd2aee0007ae``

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
     - 220.6 (``phy_rx_data[122]``)
     - 65.2 (``phy_rx_data[76]``)
     - 107.6 (``phy_rx_data[134]``)
     - 48.8 (``phy_rx_data[76]``)
   * - host inputs
     - ``clk_host``
     - 255.7 (``host_rx_ready``)
     - 195.2 (``host_tx_side[1]``)
     - 143.8 (``host_rx_ready``)
     - 129.0 (``host_tx_side[1]``)
   * - register port inputs
     - ``clk_host``
     - 195.5 (``reg_wdata[27]``)
     - none in the model
     - 74.2 (``reg_wdata[27]``)
     - none in the model
   * - resets
     - ``clk_host``
     - 192.0 (``rst_host_n``)
     - none in the model
     - 69.3 (``rst_host_n``)
     - none in the model
   * - resets
     - ``clk_link``
     - 338.6 (``rst_host_n``)
     - none in the model
     - 153.9 (``rst_host_n``)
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
     - 706.8 (``phy_tx_data[150]``)
     - 406.9 (``phy_tx_data[150]``)
     - 287.2 (``phy_tx_data[38]``)
     - 338.3 (``phy_tx_data[199]``)
     - 211.2 (``phy_tx_data[150]``)
     - 157.2 (``phy_tx_data[38]``)
   * - host outputs
     - ``clk_host``
     - 839.6 (``host_rx_data[80]``)
     - 553.3 (``host_rx_data[138]``)
     - 341.7 (``host_rx_data[102]``)
     - 479.8 (``host_rx_data[223]``)
     - 329.7 (``host_rx_data[129]``)
     - 200.6 (``host_wa_addr[5]``)
   * - register port outputs
     - ``clk_host``
     - 1029.5 (``reg_rdata[8]``)
     - 739.3 (``reg_rdata[8]``)
     - 415.9 (``reg_rdata[0]``)
     - 583.2 (``reg_ack``)
     - 377.8 (``reg_rdata[8]``)
     - 244.7 (``reg_rdata[0]``)

Clock pins: clock tree path from the pin to the registers, shortest to longest over the table, and minimum period (ps)

.. list-table::
   :header-rows: 1

   * - clock
     - tree path, slow
     - minimum period, slow
     - tree path, fast
     - minimum period, fast
   * - ``clk_host``
     - 213.0 to 313.6
     - 874.3
     - 137.9 to 202.1
     - 513.5
   * - ``clk_link``
     - 142.4 to 276.4
     - 869.3
     - 87.3 to 189.8
     - 471.5

Setup and hold say "none in the model" where the constraints cut that check (hold of the register port and reset inputs). No arcs in either model, which are extracted in functional mode: scan and test inputs, scan outputs, ``clk_scan``.
