Indexed gather rate above two lanes
===================================

The interface specification and the plan gave min(``LANES``, 4) gather elements per cycle for indexed gathers
that need at most one request per cycle, as for strided ones. Above two lanes this does not hold. The delivered
configuration (``LANES`` 2) meets the rate, no data was wrong in any run, and the requirements give the element
rate at other lane counts only as following the lanes, so the two documents were changed and the RTL was not.
This record gives the probe runs behind the change.

Probe
-----

The probes ran on the RTL of commit 50ca941 (unchanged at 41f718a) with a scratch copy of the testbench, the same
copy as in the interface specification probes with one more case. The copy is not kept in the repository, since
the change is to documents only; the added case is given below so that the runs can be repeated. ``LANES`` is set
at elaboration. The controller model grants every request in the cycle in which it is presented and presents each
read's data a fixed number of cycles after its grant; ``mc_rd_ready``, ``host_rd_ready`` and ``host_cpl_ready``
stay high.

One VLI of 40,000 elements is sent, with its base and its index list both 64-byte aligned, and the indices
7, 6, 5, 4, 3, 2, 1, 0, 15, 14, ..., 8, 23, ... (each group of eight reversed). Every gather burst then holds
eight elements of the descriptor, so four elements per cycle need 0.5 gather requests and 0.25 index requests per
cycle. Lines taken on ``host_rd`` are counted over the 4,000 cycles that follow the first 800 after the first
line. A cycle counts as a lane wait when addr_gen has an indexed gather running, its output and line slots are
free, and ``ix_valid`` is low, so that only the missing indices hold the lanes.

.. code-block:: systemverilog

   // in the module: requests granted and lane waits, counted every core_clk cycle
   always @(posedge core_clk) begin
     if (mc_req_valid && mc_req_grant) probe_grants++;
     if (dut.u_addr_gen.active && dut.u_addr_gen.indexed && !dut.u_addr_gen.scatter && !dut.u_addr_gen.ix_valid
         && dut.u_addr_gen.out_free && dut.u_addr_gen.li_room && !dut.u_addr_gen.slot_wait) probe_ix_waits++;
   end

   // in the probe run, after full_speed() and set_controller(100, latency, latency, 0, 100, 100, 0)
   n = 40000;
   base = window(0, 16'h100) + (unaligned ? 37'h18 : 37'h0);
   list = new_list(n, 0);
   for (int unsigned i = 0; i < n; i++) put_index(list, i, 32'((i / 8) * 8 + 7 - i % 8));
   cycles(50);
   line_take_cycles.delete();
   model.send(KIND_VLI, n, base, list);
   wait (line_take_cycles.size() > 0);
   start = line_take_cycles[0];
   wait (edge_count >= start + 800);
   grants = probe_grants;
   waits = probe_ix_waits;
   wait (edge_count >= start + 4800);
   grants = probe_grants - grants;
   waits = probe_ix_waits - waits;
   // lines: entries of line_take_cycles in [start + 800, start + 4800)
   wait_idle();

Each build is the bench's Verilator build with ``+define+PROBE_LANES=L`` on the design's ``LANES`` parameter;
each run is ``bench +test=probe +probe=vli +latency=N`` (and ``+unaligned=1``). Every run ended with BENCH PASS,
so lines, memory and the completion matched the reference model.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 18 18 24

   * - ``LANES``
     - read latency (cycles)
     - elements per kcycle
     - stated rate
     - requests per cycle
     - cycles with lanes waiting for indices (of 4,000)
   * - 2
     - 1, 24, 100
     - 2000.0, 2000.0, 2000.0
     - 2000
     - 0.375 each
     - 0, 0, 0
   * - 3
     - 1, 24, 100
     - 2824.0, 2908.0, 2986.0
     - 3000
     - 0.529, 0.545, 0.560
     - 235, 122, 17
   * - 4
     - 1, 24, 100
     - 3396.0, 3764.0, 3632.0
     - 4000
     - 0.636, 0.706, 0.682
     - 605, 235, 360
   * - 6
     - 1, 24, 100
     - 3660.0, 3620.0, 3652.0
     - 4000
     - 0.731, 0.728, 0.719
     - 1239, 1015, 910
   * - 6, base 24 bytes into a burst
     - 1, 24
     - 3212.0, 3248.0
     - 4000
     - 0.792, 0.794
     - 55, 37

Over the whole descriptor at ``LANES`` 2 the lanes waited for indices in 12, 35 and 111 cycles of about 20,000
(read latency 1, 24 and 100), none of them inside the counted window. A strided gather of the same bursts (VLS,
stride -8 bytes) gave 4000.0 elements per kcycle at ``LANES`` 6 in the interface specification probes. With the
base 24 bytes into a burst, each group of eight elements spans two gather bursts, so the requests per cycle rise
and the lanes seldom wait for indices; that case is limited by something other than the index ring, which was not
looked into.

Cause
-----

Read from index_fetch: the index ring ``u_ring`` is one single-port macro. A ring write takes the port first (a
row is read only in a cycle without a ring write), each index burst is written as two rows in two cycles, each row
of eight indices takes one read, and only one row is held ahead of the lanes. Whenever a write meets a row change,
the lanes wait for the row. The wait counts above grow with the lane count, as this predicts: 23% to 31% of the
cycles at ``LANES`` 6, up to 15% at ``LANES`` 4, up to 6% at ``LANES`` 3 and none in the window at ``LANES`` 2.

Documents changed
-----------------

The interface specification, section Throughput and latency, now gives the rate for strided gathers and for
indexed gathers at ``LANES`` 2, and says that above two lanes an indexed gather can be slower. The plan, section
Throughput and latency, says the same. No other document repeated the statement. The comment on the element-rate
goal in the locked limits file, which says the rate follows ``LANES`` at 1000 per lane, is part of the lock and
was left as it is; the goal applies at ``LANES`` 2, where it holds.

What was not probed
-------------------

Only the index pattern above was run. Random index lists, ``LANES`` 5, and latencies other than 1, 24 and 100
cycles were not run for this record, and no change to index_fetch was tried.
