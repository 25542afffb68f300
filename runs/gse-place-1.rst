Placement repair on the full netlist
====================================

Two attempts at the place stage on the 124,181-cell netlist set how the stage repairs.

Stalls
------

After repair_design (26,940 buffers in 9,810 nets, 4 minutes), setup repair started at -505 ps and printed nothing
more in 20 minutes::

    [INFO RSZ-0094] Found 1480 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -505.259 |  -267866.1 |  -245088.2 |   1480 | u_coalescer.request_line\[7\]_reg/D

A stack sample showed it inside the buffer-removal move, estimating slews. With -skip_buffer_removal the same
repair ran to its end in 14 minutes. A timing-driven global placement restarted from the repaired placement
(-skip_initial_place) stayed in its first timing iteration for over 25 minutes and was stopped, so the place stage
now repairs on the wire-length placement of the CI stage.

Test-mode paths
---------------

.. list-table::
   :header-rows: 1

   * - after
     - WNS ps
     - TNS ps
     - worst endpoint
   * - repair_design
     - -505
     - -267,866
     - u_coalescer.request_line[7]_reg/D
   * - repair_timing, test ports free
     - -84.3
     - -7,657
     - u_apb_regs.u_uncorrectable.count[1]_reg/D, from scan_mode

After repair, most of the worst paths started at scan_mode. It reaches the synchronous reset of every register
through the bypass in gse_reset_sync, and the flow timed it at 1,250 ps with 500 ps of input delay. Sign-off holds
scan_mode low in functional mode and times it at 10 ns in shift, so the flow now holds scan_en and scan_mode low for
setup repair and its setup reports, and frees them for hold repair. The worst functional paths left were:

.. list-table::
   :header-rows: 1

   * - path
     - slack ps
   * - u_host_if.host_rd_valid_reg/D (host_rd_ready to the output register's enable)
     - -60.7 (through scan_mode)
   * - u_coalescer.request_line[2] to request_line[8] (rank selector)
     - -32.0
   * - u_coalescer.u_input.head[50] to g_entry[6].u_entry.held
     - -31.1
   * - u_wcb.entry_valid[4] to victim_line[3]
     - -7.5
   * - u_addr_gen.indexed to out_waddr[67]
     - +0.5

Hold was not repaired in this attempt, and the clocks are ideal.
