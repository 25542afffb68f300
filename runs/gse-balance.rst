Balancing and repair after the tree
===================================

The balance stage reads the tree, delays each leaf driver's group to the latest group's mean latency at SS, reads
the SDC again for the port budgets and repairs. Three runs stopped before the end, each for a cause found in its
log or in a path report.

Setup repair stalls on the gate copies' enables
-----------------------------------------------

In gse-cts-6 (repair still in the tree stage) and gse-balance-1, repair_timing -setup found 338 endpoints, the
worst at -223 ps on the enable of a write-path gate copy, and printed no progress for 27 and 12 minutes. The path
report on the tree shows the cause. Splitting a gate leaves its enable driven by one cell, which now reaches up to
37 copies across the die:

.. code-block:: text

   38  79.71  678.74  166.17 1197.70 v _211700_/Y (OAI21x1_ASAP7_75t_L)
              974.13  260.15 1457.85 v u_write_path.g_stage[0].u_cg.u_icg_split29/ENA (ICGx4_ASAP7_75t_SL)
                     -181.50 1327.22   library setup time

gse-balance-1 had repair_design -max_wire_length 80 ahead of setup repair, with -repair_tns 0 and
-max_iterations 400, and still made no visible progress on the first endpoint. This pass therefore leaves setup
repair out, and the balance stage sets a fanout limit of 16 for electrical repair, so that each enable becomes a
buffer tree. The enable logic of the split gates needs its own fix in a later pass, either a copy of the enable
register beside each group of gate copies or splitting only as far as the enable can reach.

Hold after balancing
--------------------

gse-balance-2 found 16,128 hold endpoints at -75 ps. The worst are the mc_rd_data inputs into
u_read_path.port_data. The input delays count from the register nearest the mean arrival, and at FF that register's
clock came 78 ps before the capturing register's:

.. code-block:: text

   reference  u_coalescer.u_input.head[100]_reg/CLK   213.09   one delay cell in its branch
   capture    u_read_path.port_data[16]_reg/CLK       291.49   two delay cells, and a leaf behind 78 fF
   slack                                               -71.94

The groups are balanced at SS, where cell delay dominates. At FF the delay cells shrink more than the wire-heavy
branches, so the spread at FF is wider than at SS. Hold is now repaired at global route, on routed wires, and the
spread at FF stays open: the sign-off's clocks check holds registers on port paths within 5% of the period of the
mean at every corner.

The same run showed that one SRAM clock pin (u_wcb.u_data_hi.u_ram/clk) had been hung on the apb_clk tree, since
the search for the nearest leaf buffer took the APB tree's buffers too. The tree stage now looks only at the core
taps' leaf buffers, and the tree was built again.

Third pass
----------

The third pass keeps the placement of gse-place-6 and changes the tree and the balance stage, each for a cause found
in the second pass (runs/gse-clock-attempts.rst and runs/gse-setup-after-tree.rst):

- x8 gate copies, gate clusters of six in the tree builder and a second tap for the quadrant of 652 gates;
- a trunk rule of 0.16 um width on M6 and M7, which the kit's width table allows, in place of the malformed rule;
- the registers of a tree buffer that also drives other tree buffers get a buffer of their own (one such buffer);
- setup repair after the tree, with the test ports low and an iteration limit of 100.

.. list-table::
   :header-rows: 1

   * - figure, after balancing
     - gse-balance-4
     - gse-balance-5
   * - clock insertion at SS with the grade (placement estimate)
     - 537.4 ps
     - 422.8 ps
   * - clock skew at SS
     - 130.9 ps
     - 43.7 ps
   * - latest group before the delay chains
     - 420.3 ps
     - 394.0 ps
   * - delay cells in the chains
     - 4,955
     - 2,088
   * - setup at SS, test ports low
     - -280.7 ps, TNS -54.1 ns
     - -85.8 ps, TNS -2.3 ns
   * - hold at SS and FF, test ports free
     - -123.5 ps, TNS -160.8 ns
     - -76.0 ps, TNS -130.9 ns
   * - instances, utilization
     - 181,159, 48.6%
     - 178,190, 49.2%
   * - SLVT share
     - 19.0%
     - 18.5%

The estimate does not see the trunk's width, so its effect on insertion waits for the routed extraction. The worst
setup paths are now register to register into request_line and out_waddr (-85.8 ps), which were already -38 ps at
placement. Hold still fails at 15,571 endpoints, most of them scan inputs. A scan input whose flop is clocked by
another leaf driver than the flop before it in the chain sees the OCV derate on both clock branches, the 10 ps hold
uncertainty and the 10 ps repair margin, which a bare QN to SI connection cannot cover at FF. The delay chains of
the global route stage added 26,747 cells for it (gse-groute-7).

The global route stage now first orders each chain by leaf driver, in the order in which the drivers first appear
along it, and keeps each chain's last flop last. On a copy of gse-balance-5 this took the runs of flops on one
driver from 17,292 to 2,616 over the twelve chains and removed 125 buffers left without loads. The delay chains then
went from 15,571 endpoints and 26,747 cells to 5,179 endpoints and 12,255 cells, in 4.5 minutes for ordering and
chains together. Hold after the chains is -79.1 ps (TNS -0.67 ns) at 25 port inputs whose setup fails too. The scan
shift check passes on that netlist (12 chains, 25,036 flops).
