Setup after the tree on the 40% core
====================================

The balance stage of the second pass (gse-balance-4) ends at -280.7 ps of setup at SS with the test ports low, TNS
-54.3 ns over 930 endpoints, against -92.8 ps in the first pass. The 40% core spreads the logic further, and the
stage still has no setup repair. We classified the failing endpoints and tried repairs on copies of its database,
on placement parasitics with clock wires estimated as M6. Nothing here is in the flow of the second pass, which
goes on to routing without setup repair.

Failing endpoints
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst ps
     - main paths
   * - register to gate-copy enable
     - 350
     - -280.7
     - send_pointer[1] to the write path's output gate copies, retire_hit to the entry-line gates
   * - register to register
     - 458
     - -153.7
     - send_pointer[1] to mc_wr_data, the tag valid flags to request_line
   * - port to gate-copy enable
     - 52
     - -177.8
     - host_wr_valid to the host write gates
   * - port to register
     - 69
     - -89.8
     - mc_req_grant to row_hit and the taken flags

The enable nets are no longer slow. After the stage's electrical repair every gate copy sees 18 to 36 ps of slew
on its enable and 34 to 41 ps of setup time. Two causes remain:

- The balance stage over-delays one subtree. One tree buffer under the west-south tap drives a register beside seven
  leaf buffers. Its register got a chain of six delay cells at the buffer's input, and the leaf groups below got
  chains of their own from the same measurement, so their registers (send_pointer[1] and the tag valid flags among
  them) arrive at up to 537 ps against the 420 ps target. The spread over all registers is 306 ps. This subtree
  launches the worst enable and register paths, and its late clock is also a cause of the hold misses at FF.
- Long wires. The launching registers sit 270 to 330 ps of wire buffers away from the enable logic, and the enable
  logic up to 276 ps from its gate copies, since the copies move to the middle of their registers after placement
  while the enable logic stays where the original gate was placed.

The worst path:

.. code-block:: text

    536.65 ^ u_write_path.send_pointer[1]_reg/CLK    ten delay cells in two chains above it
    933.48 v load_slew34841/Y                        eleven wire buffers after the register
   1592.20 v _211729_/Y (OAI21x1)                    enable logic
   1804.09 v u_write_path.u_cg_out.u_icg_split2/ENA  gate copy clock at 290 to 308 ps

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - repair time
     - WNS ps
     - TNS ns
     - endpoints
   * - none (gse-balance-4)
     -
     - -280.7
     - -54.3
     - 930
   * - repair_timing -setup -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_iterations 100
     - 12.7 min
     - -132.0
     - -3.65
     - 120
   * - the same with -max_iterations 250
     - 18.7 min
     - -110.5
     - -2.85
     - 102
   * - a copy of each enable's logic beside its gate copies, then the repair of the row above
     - 18.3 min
     - -112.4
     - -4.26
     - 135
   * - the mixed tree buffer's registers on a buffer of their own, no repair
     -
     - -242.2
     - -41.1
     - 871
   * - the same, then the repair with -max_iterations 250
     - 24.0 min
     - -87.5
     - -2.63
     - 126

Only the iteration limit bounds the repair. Without it, runs were still working on the request_line paths after
25 minutes, in four tries that were stopped by their time limits. No repair made hold worse, and each moved about
1,600 cells to SLVT, for a share of about 19%. The copies of the enable logic helped the send_pointer enables but
hurt the host_wr_valid ones and left one gate copy's scan enable with 1,822 ps of slew, so they are not taken.

For the next pass
-----------------

- In the balance stage, a tree buffer that drives registers beside other tree buffers or gates hands its registers
  to a buffer of their own, so that their delay chain stays off the subtree below. This took the latest register
  from 537 to 457 ps and hold with the test ports low from -123.5 to -86.8 ps.
- Setup repair after electrical repair in the balance stage, with the test ports low and an iteration limit.
- The remaining paths of about -100 ps are bound by wire. They need the enable logic and the launching registers near
  the gate copies, by splitting the gates before global placement or by an incremental timing-driven placement
  after the split. Neither was tried.
- Nothing here was checked on routed parasitics, at FF or in the shift mode.
