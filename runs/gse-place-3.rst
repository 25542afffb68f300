First complete placement
========================

The flow ran from synthesis through the place stage on the 123,366-cell netlist, with setup repaired with the test
ports held low and without buffer removal (see gse-place-1). All figures are at ideal clocks with placement
parasitics. The SRAM timing rests on their typical-only views and is an estimate.

::

    HOLD AT SS AND FF, TEST PORTS FREE
    worst slack min 9.06
    SETUP AT SS, TEST PORTS LOW
    worst slack max 2.97
    tns max 0.00
    Design area 28797 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - after
     - WNS ps
     - TNS ps
     - violating endpoints
   * - global placement
     - -1,225
     - -1,155,062
     -
   * - repair_design (27,939 buffers in 10,186 nets)
     - -378
     - -180,090
     - 136
   * - repair_timing -setup
     - +0.04
     - 0
     - 0
   * - repair_timing -hold (1,107 buffers), legalization
     - +2.97
     - 0
     - 0

The placed target of -62 ps at SS is met before the clock tree. The paths with least slack are the rank selector's
(u_coalescer.rank_avail and the entries' burst registers to request_line and present_entry, 3 to 11 ps), the
coalescer's write_entry from u_input.head, the metadata RF's ren_in from u_read_path.skid_read_pointer (3.8 ps) and
addr_gen's out_waddr (5 ps). Hold repair added 1,107 buffers, mostly on SRAM data inputs and on input ports with
0 ps minimum delay.

Cells by kind: 25,036 flops, 74,464 logic gates, 43,184 buffers (31,650 of them from repair), 11,961 inverters,
188 clock gates, 5,850 taps and 439 tie cells, 161,131 in all.

What failed or went unchecked:

- 175 pins remained over the 100 ps slew limit after the last legalization, up to 120 ps, mostly output ports of
  host_rd_data driven straight from their registers. A second repair_design after hold repair (run gse-place-4)
  mended 62 nets and left 120 pins, up to 119 ps, with setup and hold unchanged. The output ports still had no buffer
  of their own, which sign-off's electrical check also asks for, so the stage now starts with buffer_ports.
- The place stage took 20 minutes on 4 threads, of which setup repair 9 and repair_design 4.
- Placement is not timing-driven (see gse-gplace-1).
