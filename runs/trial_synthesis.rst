Trial synthesis and the choice of LANES
=======================================

We synthesized the full RTL at every accepted setting of ``LANES`` with the flow's own synthesis script (Yosys,
ASAP7 LVT and SLVT at the slow corner, ABC mapping for 1250 ps). The RTL was that of commit 4d11150 with the
assembly bank fixed per word, and only the top's default of ``LANES`` changed. Counts are mapped cells, buffers
and inverters from ABC included, from build/lanes/N/reports/synth_units.txt.

.. list-table::
   :header-rows: 1

   * - unit
     - LANES 2
     - LANES 3
     - LANES 4
     - LANES 5
     - LANES 6
   * - coalescer
     - 44,241
     - 49,950
     - 54,899
     - 60,023
     - 66,271
   * - wcb
     - 27,356
     - 29,171
     - 32,483
     - 34,499
     - 36,077
   * - read_path
     - 15,041
     - 15,051
     - 17,462
     - 14,881
     - 15,638
   * - write_path
     - 10,451
     - 10,451
     - 10,451
     - 10,451
     - 10,451
   * - assembly
     - 7,739
     - 7,750
     - 7,744
     - 7,725
     - 7,758
   * - host_if
     - 6,205
     - 6,205
     - 6,205
     - 6,205
     - 6,205
   * - index_fetch
     - 5,009
     - 5,482
     - 6,478
     - 6,798
     - 7,465
   * - addr_gen
     - 4,100
     - 5,535
     - 5,552
     - 9,090
     - 10,846
   * - desc_queue
     - 2,968
     - 2,968
     - 2,968
     - 2,968
     - 2,968
   * - apb_regs
     - 1,048
     - 1,040
     - 1,045
     - 1,038
     - 1,039
   * - reset synchronizers
     - 22
     - 22
     - 22
     - 22
     - 22
   * - **gse**
     - **124,181**
     - **133,626**
     - **145,310**
     - **153,701**
     - **164,741**

Every setting lies far above the estimate of about 50,000 placed cells, so ``LANES`` is set to 2, the nearest.
At LANES 2 the flops alone number about 25,000, against the plan's 16,000. The row-hit table holds 32 entries of
eight elements with their merge and pick logic, and the write-combine buffer holds 64 associative lines with their
word enables, and together they are 58% of the cells. These two units have not yet been searched for savings,
and the estimate is listed as missed in the README.

At LANES 2 the bench's workload gives 2,000 gather elements, 250 dense lines, 1,000 column requests and 250
write-combine merges per kcycle. At LANES 4 it gave 4,000, 500, 1,000 and 500 (both runs on the same RTL). The
element rate follows the lanes, as the requirements allow, and the line and merge rates follow the element rate.
