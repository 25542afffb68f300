Port buffers
============

The place stage now starts with buffer_ports, which put a BUFx2 on each of 1,233 inputs and 1,199 outputs. The
output ports had been driven straight from their registers, and 175 pins (then 120 after a second repair_design)
stayed over the 100 ps slew limit, most of them host_rd_data ports. The whole flow ran again from synthesis with the
scripts as they stand.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps (SS)
     - TNS ps
     - hold ps (SS, FF)
     - pins over 100 ps
     - worst slew ps
     - cells
   * - gse-place-3
     - +2.97
     - 0
     - +9.06
     - 175
     - 120
     - 161,131
   * - gse-place-4 (second repair_design)
     - +2.97
     - 0
     - +9.06
     - 120
     - 119
     - 161,182
   * - gse-place-5 (port buffers)
     - +2.76
     - 0
     - +9.06
     - 56
     - 105
     - 160,893

The remaining slew misses are inner nets within 5.1 ps of the limit (``u_desc_queue.g_spare[*].stored[77]`` among
them), and no port. The worst setup paths are unchanged from gse-place-3, with mc_req_grant to the entries'
row_hit registers now among them (4.6 ps). The floorplan check passed on the placed database, with all twelve chains
traced through the repair buffers. Stage times: synthesis 4.0 minutes, floorplan to flop swap 0.5, global placement
8.1, place 20.

Not checked: the clock tree, routing and extraction, so every slack here is at ideal clocks with placement
parasitics, and the SRAM timing is an estimate on typical-only views.
