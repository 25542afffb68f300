Global placement of the full netlist
====================================

The flow through global placement ran on the 124,181-cell netlist. The core came out 280.4 by 175.0 um (die 289.0 by
183.6 um) at 51.6% utilization, with every flop counted as SDFHx1. The plan had 225 by 140 um for 50,000 cells.

Timing-driven placement stopped
-------------------------------

The first attempt placed timing-driven, on the 143,013-cell netlist. It was stopped after 17 minutes, still in the
first of its two timing iterations::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 271, overflow: 0.634, keep resizer changes at: 1, HPWL: 1156067136

The unbuffered scan enable (25,000 loads) and every other high-fanout net go through the placer's electrical repair
at each timing iteration, and the CI flow has about 12 minutes in all. Global placement in the CI stage now goes by
wire length alone, and the place stage repeats it timing-driven after repair_design, with scan_en held low so that its
fanout does not steer the placer.

Result
------

::

    [INFO GPL-1004] Minimum Feasible Density        0.6500 (cell_area / free_area)
          404 |   0.0991 |  1.213409e+06 |          |  2.46e-05 |
    global placement took 87 s
    unconstrained endpoints: none
    hold, scan_en free: worst slack min -11.41
    setup before repair, scan_en low: worst slack max -1578.94, tns max -2737307.75

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 4.0
   * - floorplan, macros, pins
     - 0.5
   * - power grid (with its connectivity check)
     - 2.8
   * - flop swap
     - 0.1
   * - global placement, chains, ties, legalization, checks
     - 6.9

The twelve chains hold 2,265 or 2,266 core_clk flops each and 52 apb_clk flops in chain 11. The floorplan check passed
every item, and the early sign-off passed lock, placement (taps), constrained and exceptions. Its sdc check failed,
because no [[timing.port]] entry gives budgets for the scan ports in either mode or for any port in shift::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more: no [[timing.port]] gives input_ns
    (the SDC has [0, 0.5] ns as written at SS)

With entries for them in the configuration (scan ports 0.5 ns in both modes, the functional budgets in shift) the
same database gave SIGNOFF PARTIAL, with lock, placement, exceptions, constrained and sdc passed.

Not checked here: setup before repair says little, since nothing is buffered yet. The CI flow took 14 minutes on 4
threads, over the 12 planned, because the netlist is 2.5 times the planned size.
