First synthesis of the full RTL
===============================

The first two syntheses of the complete RTL gave 143,013 and then 124,181 cells, against the 50,000 that the plan
estimated. LANES went from 4 to 2 between the two, as the trial synthesis record explains. The second netlist is the
one placed in the runs that follow. Flops are
24,972 DFFHQNx1, which the scan stage turns into SDFHx1. ABC picked SLVT for 13.0% of the cells.

Cells and area by unit, from ``build/gse/reports/synth_units.txt`` (areas with the macros, flops as DFFHQNx1):

.. list-table::
   :header-rows: 1

   * - unit
     - cells (run 1)
     - cells (run 2)
     - area um2 (run 2)
   * - coalescer
     - 54,740
     - 44,241
     - 6,410
   * - wcb
     - 32,483
     - 27,356
     - 6,630
   * - read_path
     - 15,514
     - 15,041
     - 2,110
   * - write_path
     - 10,451
     - 10,451
     - 1,720
   * - assembly
     - 7,744
     - 7,739
     - 2,050
   * - index_fetch
     - 6,478
     - 5,009
     - 2,250
   * - host_if
     - 6,205
     - 6,205
     - 970
   * - addr_gen
     - 5,543
     - 4,100
     - 605
   * - desc_queue
     - 2,968
     - 2,968
     - 469
   * - apb_regs
     - 1,045
     - 1,048
     - 148
   * - total
     - 143,013
     - 124,181
     - 23,400

ABC inserted 13,796 buffers (BUFx2 in LVT and SLVT), 11% of the cells. The coalescer and the write-combine buffer hold
58% of the cells. The netlist stays under the 150,000 cells that sign-off allows for a planned 100,000, but it is
2.5 times the planned size, and the floorplan grows with it (next run).

Synthesis took 4 minutes (ABC 80 s) on one thread. The first run took 6.
