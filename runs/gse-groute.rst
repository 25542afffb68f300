Global route of the first pass
==============================

gse-groute-1 reads the balanced tree (gse-balance-3, 166,642 instances, 60.7% utilization) with signals on M2 to
M7, every clock net above the leaves held to M6 and M7, and 25% of each layer's capacity held back. Pin access for
the router took 34.6 minutes (84,649 groups, every pin reached, no macro pin without an access point). The router
then went into its rerouting passes for overflow and had not finished when this record was written, more than an
hour and a half later; a stack sample showed it in FastRouteCore::mazeRouteMSMD. No overflow figure, congestion map
or timing at global route exists yet, so detailed routing was not started.

A probe on the same database without the constraints, so with no clock nets known to the router and no clock
layer limit, also needed the extra passes, and was at the 15th of 30 after 25 minutes. The congestion therefore
does not come from the clock layers alone. The resources it saw after the 25% adjustment:

.. code-block:: text

   Layer     Direction    Original      Derated      Reduction (%)
   M2         Horizontal    1607769       1155049          28.16%
   M3         Vertical      2218701       1649310          25.66%
   M4         Horizontal    1688012       1260040          25.35%
   M5         Vertical      1758954       1296789          26.27%
   M6         Horizontal    1439149        969783          32.61%
   M7         Vertical      1448209        976352          32.58%

What the next pass changes, each for a cause seen here:

- The core was sized for 52% at the scan netlist and carries 60.7% after the tree, with 2,589 delay cells from
  balancing, 1,439 buffers from the fanout limit on the split gates' enables and 1,057 gate copies. A lower
  starting utilization, or fewer cells, leaves the router the room it needs.
- The balancing chains make about 3,000 clock nets above the leaves (2,993 counted on gse-balance-2), each held to M6 and M7 with a via stack at both
  ends. Balancing by the tree builder's own levels, or delay cells of larger delay, keeps that number down.
- Routing is judged at global route with the overflow and the congestion map before detailed routing is started,
  and the router is given per-layer adjustments rather than a flat 25%.

The stage log is build/gse/logs/groute.log and the probe's build/grt-probe/probe.log; neither is committed.

Second pass
-----------

The second pass starts the core at 40% (321.8 by 200.9 um), places for routability, and gives the router
per-layer adjustments (0.50 on M2, 0.30 on M3, 0.15 on M4 to M7). The placed design (gse-place-6) has 172,372
instances at 47%, and the balanced tree (gse-balance-4) 181,159 at 49%.

- A probe on gse-place-6, without the tree, needed 21 of its extra passes and reached no overflow in 25.7 minutes
  (gse-grt-probe-2). M2 was the fullest layer at 57%, and M5 to M7 stayed under 30%.
- gse-groute-2 routed the tree's database with no overflow after 22 extra passes, in 47 minutes on eight threads,
  pin access included. Its usage was 59% on M2, 53% on M3 and M4, 29% on M5 and M6 and 12% on M7. It was then
  stopped after over 20 minutes in repair_design on global-route parasitics, where each new buffer had the router
  update its dirty nets and recount the overflow of the whole grid (a stack sample showed
  FastRouteCore::check2DEdgesUsage under RepairDesign::makeRepeater).
- gse-groute-3 and gse-groute-4 moved hold repair ahead of the route, on placement parasitics. 17,451 endpoints
  failed hold by up to 123.5 ps at FF, 13,751 of them scan inputs. repair_timing -hold times the whole design for
  setup before and after each buffer, also with -allow_setup_violations, so a probe placed 544 buffers in about
  nine minutes and took TNS only from -154 to -148 ns. Both runs were stopped.
- The stage now delays each failing endpoint by a chain of HB delay cells, sized from its own hold slack at the
  worst corner, in up to three rounds of one timing update each. A functional endpoint gets a chain only if its
  setup slack is at least three times the added delay. On a copy of gse-balance-4 this took about five minutes and
  added 30,468 cells in three rounds (17,374, 202 and 14 endpoints). Hold went from -123.5 to -57.0 ps, and the 77
  endpoints left without slack for a chain are port inputs whose setup fails too (mc_rank_avail, mc_rd_valid,
  mc_req_grant, host_cpl_ready). The platform bars the HB cells from its resizer's choice; they are placed by name
  here, as the delay cells they are.

The hold misses come from the spread of the clock, which the setup record of this pass traces to the balance stage
(runs/gse-setup-after-tree.rst). Fixing that spread is the real cure, and it would take most of the delay cells
away.
- gse-groute-5 ran the stage with the delay chains (about 30,000 cells more, 211,000 instances) and 50 extra passes
  allowed. The passes slowed from about one minute to ten minutes each and had not removed the overflow after 28
  passes and 96 minutes, so the run was stopped. The chains sit beside the registers, where the pins are densest.
- gse-groute-6 repeated the stage on a copy of gse-balance-4 with 15 extra passes and the congestion allowed. After
  14 passes the router dropped the trunk's wide rule on clock_trunk_3_output "to reduce congestion" and started its
  passes again. The trunk rule was malformed in this pass (runs/gse-clock-attempts.rst). It finished in 63
  minutes, pin access and delay chains included, with 1,012 overflowed edges:

  .. code-block:: text

     Layer   Usage (%)   Max H / Max V / Total Overflow
     M2       57.83%      2 / 0 / 119
     M3       57.77%      1 / 2 / 16
     M4       59.57%      3 / 0 / 269
     M5       37.21%      1 / 2 / 32
     M6       33.11%      5 / 0 / 567
     M7       11.92%      1 / 2 / 9

  Its timing on global-route parasitics was far from the placement estimate: setup -514.3 ps (TNS -424 ns) on
  the gate enables and the request_line paths, and hold -124.6 ps (TNS -134 ns) at FF on register-to-register D
  pins that the chains had cleared on placement parasitics (free_pick into row_hit, retire_line into the entry
  lines), at 211,627 instances and 52% utilization. More than half of the overflow is on M6 while M7 stays at 12%. The clock nets above the leaves may use only M6
  and M7, and the 4,955 delay cells of gse-balance-4 put short clock nets in heaps beside their drivers, each with
  a via stack up to M6.

Neither route went on to detailed routing. The clock fixes of the third pass take most of the delay chains away,
so the second pass was left at global route and the third pass was started from the tree stage instead.

Third pass (gse-groute-8)
-------------------------

gse-groute-8 ran the stage on gse-balance-5 (the third pass's tree) with the scan chains ordered by leaf driver
before the delay chains. Ordering removed 125 unloaded buffers; the delay chains took three rounds (5,032, 134 and
13 endpoints, 12,255 cells), and 25 endpoints were left for lack of setup slack, all port inputs whose setup fails
too. Global routing took 54 minutes: after 14 passes the router again dropped the trunk's rule on
clock_trunk_3_output and ran 15 passes more. It ended with 1,041 overflowed edges, about as many as gse-groute-6
with less than half its delay cells:

.. code-block:: text

   Layer   Usage (%)   Max H / Max V / Total Overflow
   M2       58.12%      2 / 0 / 148
   M3       57.23%      1 / 1 / 14
   M4       59.97%      3 / 0 / 256
   M5       36.22%      1 / 1 / 16
   M6       33.11%      4 / 0 / 595
   M7       11.52%      1 / 2 / 12

The congestion report places every overflowed edge in one column, x 82 to 180 um and y 35 to 208 um, almost all
of it horizontal, around the write-combine entry lines and their gate copies. 66 clock nets pass through it
(leaf nets of clock_tap_west_north_2 and the entry lines' gate copies among them). The stage gives all clock nets
M6 and M7 (set_routing_layers -clock), leaf nets included, while the plan asks that only for the nets above the
leaves: every leaf net then climbs to M6 beside its registers. That fits an overflow that did not fall with the
delay cells, but it was read from the report, not tested by a run.

Timing on global-route parasitics: setup -410.2 ps (TNS -111.3 ns) at SS, test ports low, led by
rank_avail[2] into request_line; hold -60.5 ps (TNS -2.9 ns) at FF, on scan-in pins inside the entry lines and on
retire_line into the entry lines. 12,765 pins break the slew or load limits, the worst at the outputs of delay
chains (up to 797 ps). 190,320 instances, 185,594 nets, 32,769 um2 and 51% utilization.

The stage was taken on to detailed routing with this overflow and timing, against the flow's own rule of no overflow
and timing nearly met, because no pass had yet reached a routed database, GDS and a full sign-off run.

Detailed route of the third pass (gse-droute-1)
-----------------------------------------------

gse-droute-1 routed gse-groute-8 at 14 threads with the repair passes bounded to 15. The first try stopped at once:
this OpenROAD refuses detailed_route -bottom_routing_layer (DRT-0509), so the stage now takes its layers from
set_routing_layers, as global routing does. The run then took 82 minutes (73 of them in the router, 13 hours of
CPU, 32.8 GB at its peak). Violations by pass: 73,057 after the first, 18,866 after the second, then 61, 57 and 51,
and 8 after the last. All eight are on M6 at x 149.4 to 150.1 um, y 117 to 140 um, beside a VSS strap: four
spacing markers to VSS, three shorts between signal nets and one short to VSS. Wire length 2,460,627 um
(M2 335,572, M3 681,182, M4 668,020, M5 396,240, M6 281,636, M7 97,975), 2,579,617 vias. check_antennas found
nothing, as it must with a technology LEF that has no antenna rules. The global route's 1,041 overflowed edges did
not stop the router from converging.

A correction to the reading of gse-groute-8
-------------------------------------------

The reading above, that set_routing_layers -clock holds the leaf nets to M6 and M7 too, is wrong. OpenROAD's
global router applies the clock layer range only to nets for which its isNonLeafClock test holds (a clock net that
clocks no register directly), in GlobalRouter::getNetLayerRange; leaf nets take the signal range. The column's
overflow therefore does not come from the leaf nets.

Global route of the fourth pass (gse-groute-9)
----------------------------------------------

The fourth pass reran the flow from the power grid with commit 1bd3f58: power-grid stacks between M5 and M8 of six
rows (for the DRC markers of gse-signoff-1), synchronizer stages other than the last kept off the scan chains (for
the crossings failure), and repair_design in the groute stage after the hold chains, on placement parasitics.

- Placement (gse-place-7): 176,463 instances, 30,635 um2, 47%; setup -67.6 ps (TNS -0.5 ns) and hold +9.1 ps on
  placement parasitics.
- Tree and balancing (gse-cts-10, gse-balance-6): latest group 409.8 ps for core_clk and 100.2 ps for apb_clk on
  placement parasitics, 4,038 balancing buffers in three rounds; setup -125.7 ps (TNS -3.8 ns) at SS, hold
  -88.1 ps before the hold chains. 184,442 instances, 32,502 um2.
- Hold chains: 5,309 endpoints took 12,397 delay cells in the first round, 120 and 15 more in the next two; 25
  functional endpoints were left for lack of setup slack (hold -59.0 ps, TNS -0.8 ns on placement parasitics).
- repair_design before routing: 1,112 slew violators, 913 cells resized and 1,898 buffers in 1,108 nets, in 84 s.
- Global route: one round of 15 extra passes in 30.5 minutes (44 minutes with pin access); the trunk kept its
  wide rule this time. 620 overflowed edges remain (M6 292, M4 177, M2 126, M5 13, M3 11, M7 1), 566 congested
  gcells, 557 of them horizontal, now in x 136 to 185 um and y 100 to 207 um. M6's derated capacity rose by 0.6%
  with the shorter stacks, so the stacks were not the cause either.
- Timing on global-route parasitics: setup -493.3 ps (TNS -132.0 ns) at SS with the test ports low, from
  u_coalescer.g_entry[27].u_entry.burst[30] into request_line; hold -53.4 ps (TNS -0.6 ns), led by the
  mc_rank_avail inputs at FF. Slew is still over the limit at many repair buffers' inputs (wire*/A up to 764 ps),
  which the placement estimate did not show.
- 198,671 instances, 33,626 um2, 52% utilization.

The stage went on to detailed routing with this overflow, as in the third pass, to reach a routed database and a
whole sign-off run in the session's time.

Detailed route of the fourth pass (gse-droute-2, gse-droute-3)
---------------------------------------------------------------

gse-droute-2 routed gse-groute-9 with the stage of commit 1bd3f58 at 14 threads. The kernel killed it for want of
memory in its fifth pass (68 violations left), 72 minutes in: the router held 30.5 GB, and a sign-off run on the
third pass, beside it, 8.3 GB in its own process and more in its tools, of the machine's 47 GB. The sign-off run
was stopped, and the stage was run again alone.

gse-droute-3, the same stage alone, converged to no violations in 65 minutes (peak 33.5 GB). Violations by pass:
69,027, 15,693, 14,203, 377, 68, 42, 20, 19, 19 and none after the tenth. Wire length 2,657,339 um (M2 354,337,
M3 704,497, M4 713,834, M5 431,481, M6 340,126, M7 113,062), 2,611,881 vias. The 620 overflowed edges of the global
route did not keep the router from a clean result.

Global route of the fifth pass (gse-groute-10, stopped)
-------------------------------------------------------

The fifth pass runs on the RTL of commit 84f5323 (the reset synchronizer change) with the denser power grid of
commit 6152047: M8 and M9 at 10.8 um and M5 at 1.08 um over the register files. Placement (gse-place-8) read
setup -127.6 ps (TNS -2.0 ns) and hold +8.6 ps; the balanced tree (gse-balance-7) -182.2 ps (TNS -7.2 ns) and hold
-74.1 ps, with the latest group at 398.4 ps.

gse-groute-10 ran the stage of commit aea8ddf: the hold chains (5,244 endpoints and 12,527 delay cells in the
first round, 135 and 12 more after), repair_design before routing (1,791 buffers in 1,045 nets, 94 s), and then
the global route with the tenth most critical nets first. After its 15 congestion passes the router took the wide
rule off one trunk net and started the passes again, and did so once more:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 15/15
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2_output
   [INFO GRT-0102] Start extra iteration 1/15
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_3_output
   [INFO GRT-0102] Start extra iteration 1/15

Each round took about 20 minutes, and a dozen nets carry the rule, so the run was stopped in its third round, 53
minutes into the route. The denser grid's stacks between M5 and M8 take more of M6 and M7 along the trunk than
before, where the fourth pass kept the rule. The stage now takes the rule off every clock net before the route,
and the trunk and H-tree are routed at the default width on M6 and M7 (gse-groute-11).

Global route of the fifth pass (gse-groute-11)
----------------------------------------------

gse-groute-11 is the same stage with the rule taken off the 11 clock nets that carried it. The hold chains and the
repair before routing came out as in gse-groute-10 (5,389 endpoints delayed with 12,674 cells in three rounds,
1,791 buffers in 85 s; hold -73.1 ps, TNS -0.88 ns on placement parasitics).

- Global route: one round of 15 passes, 30.4 minutes of routing (44 minutes with pin access), and no net demoted.
  611 overflowed edges remain (M6 358, M4 128, M2 95, M5 11, M7 10, M3 9), in x 95 to 182 um and y 53 to 209 um,
  against 620 in gse-groute-9. 190,030 nets, 2,943,348 um of wire.
- The stage of commit 6a6fc12 went on to repair slew on the global route's parasitics, which the nets' detours had
  raised (see the fourth pass). After 16 minutes repair_design had not reported the first tenth of its 190,119 nets,
  where the same command on placement parasitics had taken 85 s for all of them, since every change it makes is
  routed again. It was stopped, and the database written before it, which the stage without that repair writes
  too, went on to detailed routing as groute.odb. The repair is left to the ECO stage, on the extraction.
- Timing on the global route's parasitics was not reported on this run, since its report comes after the repair.

Detailed route of the fifth pass (gse-droute-4)
-----------------------------------------------

gse-droute-4 routed gse-groute-11 with the flow of commit 40560e8 at 14 threads, alone on the machine, in 67
minutes (peak 33.2 GB). Violations by pass: 67,938, 17,029, 14,876, 457, 63, 36, 36, 14, 13, 13, 13, 3, 2, 2, 1
and 1, so the fifteenth pass ended with one left:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_index_fetch.u_ring.u_ram net:net45680
       bbox = (148.5470, 126.0960) - (148.6080, 126.1200) on Layer M4

That is an M4 wire 61 nm long against the index buffer SRAM's left edge, where its pins are. Wire length
2,524,199 um (M2 339,523, M3 686,669, M4 679,317, M5 403,933, M6 308,587, M7 106,168), 2,558,916 vias, against
2,657,339 um in gse-droute-3. No antenna violations.

Sixth pass, rebuilt from synthesis (gse-place-9 to gse-groute-12)
------------------------------------------------------------------

The machine was replaced and the build folder lost, so the sixth pass runs `make final` from synthesis on commit
30fc5d0: the fifth pass's flow, with the index buffer SRAM's straps moved off its pin edge and the trunk's rule
put back for the detailed router (see the ECO record in runs/gse-final.rst). Synthesis gave 123,204 cells.

- Placement (gse-place-9): setup -41.3 ps (TNS -0.28 ns) and hold +9.1 ps at ideal clocks, 173,606 cells,
  30,324 um2 (47%); gse-place-8 read -127.6 ps on the same RTL and flow before the power grid change. Synthesis
  through placement took 63 minutes.
- The tree (gse-cts-12) took 3 minutes, and its balancing (gse-balance-8) 45: setup -88.8 ps (TNS -3.0 ns) and
  hold -79.5 ps on placement parasitics, against -182.2 ps in gse-balance-7; 181,938 cells, 32,187 um2.
- Global route (gse-groute-12): the hold chains took 5,629 endpoints and 13,437 delay cells in the first round
  (105 and 8 more after, 36 endpoints left for their setup slack), repair_design before routing 135 s. The rule
  came off 11 clock nets for the global router and went back on all 11 after it, and the router demoted none (no
  GRT-0273). Pin access took 32 minutes and the 15 congestion passes 53; 673 overflowed edges remain (M6 366, M4
  181, M2 96, M5 15, M7 8, M3 7), 2,958,370 um of wire, 197,247 cells, 33,410 um2 (52%).
- Timing on the global route's parasitics: setup -450.8 ps (TNS -277.6 ns) at SS with the test ports low, from
  u_read_path.decoded_tag[2] into the write-combine buffer's rmw_pipe_line, then the coalescer's input head into
  the entries' held flags and request_line; hold -62.9 ps (TNS -7.0 ns); 9,892 pins over the slew limit, left to
  the ECO stage as before.

Detailed routing was started with the overflow, against the flow's own rule, for the same reason as on the fifth
pass: this pass is to reach GDS and a whole sign-off run.

Detailed route of the sixth pass (gse-droute-5)
-----------------------------------------------

gse-droute-5 routed gse-groute-12 with the flow of commit 30fc5d0 at 14 threads, alone on the machine, in 7,110 s
(pin access about 19 minutes of it; peak 33.3 GB). Violations by pass: 69,388, 16,472, 14,562, 667, 197, 95, 34,
28, 28 and none after the tenth, so the route is clean, with the trunk and H-tree drawn at their 0.16 um rule and
no marker at the index buffer SRAM's pin edge, where the fifth pass left its markers. Wire length 2,537,596 um
(M2 338,923, M3 686,243, M4 680,594, M5 408,510, M6 311,541, M7 111,785), 2,581,634 vias. No antenna violations
(the kit's technology LEF has no antenna rules).

The ECO stage was not started on this pass within the session, since with the final stage it takes about two
hours more; the final stage on this route without the ECO (`make final-without-eco`) runs instead, so that the
sixth pass's tree and layout are measured.

The seventh pass's tree at global route (gse-groute-13)
-------------------------------------------------------

gse-groute-13 ran the global-route stage of commit 3656493 (the same script as in commit 30fc5d0) on gse-balance-9,
the seventh pass's tree with its taps at their sinks' mean place, in a build folder of its own, niced below the
sign-off run gse-signoff-7 that held the machine. Against gse-groute-12, the sixth pass's tree on the same placement:

.. code-block:: text

                                    gse-groute-12      gse-groute-13
   hold chains, first round         5,629 endpoints    5,889 endpoints, 14,409 delay cells
   overflowed edges after 15 passes 673 (M6 366)       705 (M6 387, M4 167, M2 108)
   wire                             2,958,370 um       2,971,421 um
   setup at SS, test ports low      -450.8 ps          -377.5 ps (TNS -241.1 ns)
   hold at SS and FF                -62.9 ps           -55.3 ps (TNS -2.1 ns)
   pins over the slew limit         9,892              9,872
   cells, area                      197,247, 33,410    198,509, 33,512 um2 (52%)

The taps at their sinks' mean place take 73 ps off the worst setup slack at global route, but the same two
families of paths lead: u_read_path.decoded_tag[2] on the east side into the write-combine buffer's
rmw_pipe_line[19] on the west, and the coalescer's entries into its request_line and present registers. On the
worst path the data takes 1,483 ps (launch at 448 ps, arrival 1,931 ps) through fourteen repeaters that the
repair strung across the die, so it misses the 1,250 ps period even with ideal clocks; the clock costs another 106
ps, since the launching flop sits below four balancing delay cells (448 ps) and the capturing one below one
(343 ps). The cross-die read-to-write-combine path and the coalescer's request selection are therefore the setup
limit at global route, before any routing of the clock, and neither the tree nor the trunk guides remove them.
The overflow stays in the congested middle of M6.

Where the setup slack goes between placement and global route (gse-groute-13)
-------------------------------------------------------------------------------

On gse-groute-13's database, with the same constraints and the test ports low, the estimate from placement
(`estimate_parasitics -placement`, the platform's per-micron wire values) reads setup -96.8 ps (TNS -12.6 ns) at
SS, and the estimate from the global route reads -377.5 ps (TNS -241.1 ns). The worst path above meets by 6.7 ps
on the placement estimate and misses by 377.5 ps on the global route's: its cells are the same, but their loads
grow, the BUFx10 wire8734 from 13.2 to 37.8 fF and the AO21x2 after it from 57 to 157 ps. Both estimates use
about 0.17 fF/um, so the difference is wire length. The global route's guides of the path's nets, summed along
their long sides (a rough measure that counts overlaps between guides), run 2.3 to 3.4 times the nets' half
perimeters (net8691 203 um for 60.5 um, _087708_ 132 for 45.5, net20526 121 for 52.2), against 1.31 times over all
30,614 signal nets of 2 to 10 pins and more than 20 um, of which 2,485 run over twice their half perimeter. The
critical nets cross the die's congested middle, where the global router sends them round the overflow, so the
placement stages, which repair and balance on the shorter estimate, do not see the delay that routing adds.

For the next pass this points at the congestion and the cross-die paths, not the tree: space for the nets that
cross the middle (the index buffer SRAM stands there, and M6 holds the trunk and most of the overflow), and the
read path's tag placed nearer the write-combine buffer that reads it, or the path cut by a register where the
specification leaves the latency free. None of these has been tried.

The index buffer against the top edge (gse-place-10 to gse-groute-14)
----------------------------------------------------------------------

The seventh pass's branch at commit 4973fd0 (the flow of commit 3656493, the V1 keep-outs of commit 4a0184a, which
changed nothing at global route in gse-groute-13b, and the index buffer SRAM moved against the top edge in the
middle column, at (148.6, 153.4) um) ran from the floorplan through global route on the sixth pass's synthesized
netlist, in a build folder of its own, niced below the sign-off run gse-signoff-7. The move follows gse-groute-13's
congestion report: all of its overflow lay in the 40 um channel above the SRAM and at its west pin edge, and the
band below it was free.

.. code-block:: text

                                    gse-groute-13 (SRAM at 0.64)   gse-groute-14 (SRAM at the top edge)
   placement, ideal clocks          -41.3 ps (gse-place-9)         -102.4 ps, TNS -4.9 ns (gse-place-10)
   balanced tree, placement RC      -86.9 ps (gse-balance-9)       -134.9 ps, TNS -10.9 ns (gse-balance-10)
   hold chains, first round         5,889 endpoints                5,552 endpoints, 13,864 delay cells
   overflowed edges after 15 passes 705                            0 (M2 57%, M3 52%, M4 53%, M6 33% used)
   wire                             2,971,421 um                   2,548,677 um
   setup at SS, test ports low      -377.5 ps (TNS -241.1 ns)      -196.6 ps (TNS -47.0 ns)
   hold at SS and FF                -55.3 ps                       -64.2 ps (TNS -1.2 ns)
   pins over the slew limit         9,872                          5,276
   cells, area                      198,509, 33,512 um2            194,964, 33,067 um2 (51%)
   global route                     4,346 s                        2,779 s

The global route has no overflow for the first time on the full design, its wire is 14% shorter, and setup at
global route is 181 ps better, although placement read 61 ps worse. The read path's tag into the write-combine
buffer no longer leads; the worst paths are inside the coalescer (its input head into write_entry, and rank_avail
into request_line), at -189 to -197 ps. Detailed routing has not been run on it.

Detailed route of the seventh pass (gse-droute-6)
-------------------------------------------------

gse-droute-6 routed gse-groute-14 with the flow of commit 4973fd0 (at main since commit 58fc65c) at 14 threads,
alone on the machine, in 5,608 s (pin access 14 min 39 s of it; peak 33.1 GB), with the 11 trunk and H-tree nets
given straight guides (flow/trunk_guides.tcl) and the 40,728 V1 keep-outs at the ICGx8DC CLK cuts in place.
Violations by pass: 62,921, 15,422, 14,204, 584, 103, 5, 1, 1 and none after the ninth, so the route is clean and
the keep-outs did not stop the router converging. Wire length 2,183,517 um (M2 317,507, M3 627,394, M4 596,942,
M5 299,265, M6 276,862, M7 65,545), 14% less than gse-droute-5's 2,537,596 um, and 2,360,470 vias. No antenna
violations (the kit's technology LEF has no antenna rules). Whether the keep-outs removed the V1.S.2 places is for
the DRC of the final database; the trunk's and the tree's delays are for the extraction after the ECO stage.

Rebuild of the seventh pass on a replaced machine (gse-synth-4 to gse-groute-15)
--------------------------------------------------------------------------------

The machine that held the seventh pass's build was replaced, and its build folder with it. `make groute` at commit
bf9c871 (stage scripts those of commit 58fc65c, the seventh pass's) rebuilt the design from the RTL in an empty
build folder, from 21:04 to 22:12 on 2026-12-22: synthesis about a minute, floorplan to flop swap about a minute,
placement and the tree about 20 minutes, balancing about 20 and global route 26 (alone on the machine; gse-groute-14
took 46 beside a sign-off run).

.. code-block:: text

                                    seventh pass                    rebuild
   synthesis                        (sixth pass's netlist)          123,195 cells, 23,309 um2 (gse-synth-4)
   placement, ideal clocks          -102.4 ps, TNS -4,869 ps        -102.36 ps, TNS -4,869.16 ps (gse-place-11)
   balanced tree, placement RC      -134.9 ps, TNS -10,882 ps       -134.92 ps, TNS -10,881.91 ps, hold -89.68 ps
   hold chains, first round         5,552 endpoints, 13,864 cells   5,552 endpoints, 13,864 cells
   global route overflow            0                               0
   wire                             2,548,677 um                    2,547,018 um
   setup at SS, test ports low      -196.6 ps (TNS -47.0 ns)        -199.58 ps (TNS -50.7 ns)
   hold at SS and FF                -64.2 ps                        -61.93 ps (TNS -1.9 ns)
   pins over the slew limit         5,276                           5,264
   cells, area                      194,964, 33,067 um2             194,964, 33,067 um2

Placement and the balanced tree came out equal to the seventh pass's figures, so the committed files rebuild them.
The global route is the first stage that differs (0.07% less wire, setup 3 ps worse). It runs on six threads, and
a run-to-run spread from them is the likely cause; that was not tested. The worst setup paths at the balanced tree (scripts/path_flavours.tcl on
gse-balance-11, placement parasitics, propagated clocks) run from u_coalescer.rank_avail[2] into request_line[*]
and from the coalescer's input head into write_entry[*], 45 to 52 cells deep, and 39 to 51 of each path's cells are
already SLVT: a threshold swap has little left to give on them, and their depth is the RTL's selection logic.

Detailed route of the rebuild (gse-droute-7)
--------------------------------------------

`make final` from 22:14 on the rebuild's global route gse-groute-15, the droute stage unchanged from the seventh
pass, alone on the machine at 14 threads: pin access 5 min 24 s, the whole stage 44 minutes (gse-droute-6 took
5,608 s, partly beside other runs), peak 32.6 GB. Violations by pass: 63,921, 15,721, 14,097, 463, 14, 2, 2, then
1 from the eighth pass to the fifteenth, where the stage stops. Wire 2,181,778 um (M2 316,968, M3 627,161, M4
596,649, M5 297,427, M6 277,339, M7 66,231), 2,359,598 vias. The marker that stays:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_index_fetch.u_ring.u_ram net:u_index_fetch.ring_rdata\[101\]
       bbox = (148.5950, 157.8600) - (148.6080, 157.8780) on Layer M2

It lies at the west pin edge of the index buffer SRAM, between one of its read data nets and the macro. The ECO
stage reroutes only the nets of changed cells and their neighbours, so it was stopped in its first minute
(gse-eco-7a) and now routes the nets named in the detailed route's markers again as well (commit 6932bfd), and
started afresh at 23:04.

Global route of the 52% core (gse-groute-16 and gse-groute-17)
--------------------------------------------------------------

The core was built at the specification's 52% starting utilization (289.0 by 183.6 um die, commit faab10c) on the
frozen netlist. Placed by wire length (gse-place-12), the global route of gse-groute-16 kept 40,831 overflowed
tracks after its 15 congestion passes (62 minutes), with 3,024,185 um of wire and usage of 69 to 72% on M2 to M4.
Placed by timing (gse-place-13, runs/gse-place-td.rst), gse-groute-17 kept 2,166 with 2,153,532 um of wire and
55% on M2 to M4.

.. code-block:: text

   gse-groute-17, final congestion report
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              754249        413875           54.87%             2 /  1 / 40
   M3             1517936        835280           55.03%             0 /  3 / 800
   M4             1403911        795293           56.65%             2 /  0 / 45
   M5             1442010        542070           37.59%             1 /  2 / 553
   M6             1118183        388970           34.79%             2 /  0 / 113
   M7             1122856        124007           11.04%             0 /  4 / 615
   Total          7359145       3099495           42.12%             7 / 10 / 2166

The congestion maps (flow/congestion_map.py, ``make congestion-map``; doc/figures/gse_congestion_52_wirelength.png
and gse_congestion_52_timing.png) show where. By wire length, 68% of the overflow lay in the top-left corner above
the write-combine macros (x below 58 um, y above 138 um) and 15% under the read path at the bottom right, where
``mc_rd`` enters. The nets there are the scatter data bus (``host_wr_data``, ``u_host_if.wr_entry*``), the
write-combine entries' gate copies, and hold delay cells. Placed by timing, only the top-left corner is left. The
middle's detours of gse-groute-13 are gone in both.

The cause in that corner is the pins: the scatter data pins were spread from the die's corner (x 5 to 130 um), so
about 230 of them stood above the write-combine macros, whose halo leaves 40 um of rows below the edge there. The
worst setup paths on gse-groute-17 are those inputs into the host interface's skid registers (``host_wr_data[79]``
into ``wr_entry0[79]``, -380.6 ps), routed round the corner. Commit ac01d17 spreads the scatter data pins from the
write-combine macros' halo to the centre (x 63.6 to 129.7 um); gse-groute-18 judges it.

.. list-table::
   :header-rows: 1

   * - 52% core, frozen netlist
     - gse-groute-16 (wire length)
     - gse-groute-17 (timing)
   * - overflowed tracks
     - 40,831
     - 2,166
   * - wire
     - 3,024,185 um
     - 2,153,532 um
   * - setup at SS with the grade
     - -479.6 ps (TNS -158.8 ns)
     - -380.6 ps (TNS -22.1 ns)
   * - hold at SS and FF
     - -327.7 ps
     - -111.2 ps
   * - cells, area
     - 187,983, 32,545 um2
     - 174,542, 30,699 um2

gse-groute-18 ran the flow of commit ac01d17 on the frozen netlist: the scatter data pins east of the write-combine
macros' halo (x 63.6 to 129.7 um) and timing-driven placement (gse-place-14: +6.4 ps placed, -1.9 ps after the
balanced tree). The top-left corner is cleared, and 90 overflowed tracks are left (M2 9, M4 16, M6 65) in 21
scattered bins (doc/figures/gse_congestion_52_pins.png), with 2,184,473 um of wire, in 2,129 s.

.. list-table::
   :header-rows: 1

   * - 52% core, frozen netlist
     - gse-groute-17 (pins from the corner)
     - gse-groute-18 (pins east of the macros)
   * - overflowed tracks
     - 2,166
     - 90
   * - setup at SS with the grade
     - -380.6 ps (TNS -22.1 ns)
     - -377.6 ps (TNS -16.0 ns)
   * - hold at SS and FF
     - -111.2 ps (TNS -2.0 ns)
     - -37.4 ps (TNS -0.15 ns)
   * - cells, area
     - 174,542, 30,699 um2
     - 174,036, 30,723 um2

Setup on the global route is still led by the scatter data inputs into the frozen RTL's skid registers
(``host_wr_data[373]`` into ``wr_entry1[373]``, -217.1 ps, and the APB and clock-gate enables behind them); the
revised RTL's host interface changes those paths. With 90 overflowed tracks, gse-droute-8 was started on this
database to get the 52% core's first routed picture; its timing is not the reason it was routed.

Global route of the revised RTL at 52% (gse-groute-19)
------------------------------------------------------

The flow of commit 584ed56 on the revised RTL (gse-synth-6, 290.7 by 181.4 um core; gse-place-15 +5.8 ps placed,
gse-balance-15 +0.57 ps after the tree) kept 132 overflowed tracks after its 15 congestion passes, with 2,460,615 um
of wire, in 2,075 s (doc/figures/gse_congestion_52_revision.png).

.. code-block:: text

   HOLD AT SS AND FF, TEST PORTS FREE   worst slack min -48.89   tns min -1482.37
   SETUP AT SS, TEST PORTS LOW          worst slack max -204.76  tns max -23474.76
   u_wcb.merge_line[28]_reg/QN   u_wcb.hit_index[3]_reg/D          -198.62
   u_wcb.merge_line[28]_reg/QN   u_wcb.hit_was_locked_reg/D        -181.51
   host_wr_data[389] (input)     u_host_if.wr_entry1[389]_reg/D    -161.80

The coalescer's paths are no longer among the worst. What leads now is the write-combine buffer's hit lookup
(the merge line compared with the 64 entries' lines into ``hit_index``) and the scatter data inputs into the skid
registers, both of which lose their slack between the balanced tree and the global route, so the wires of the
64-entry compare and of the scatter bus across the top-left quarter are the cause. The cures for the next pass are
a registered compare of the merge line against the entries one cycle ahead, as the head's compares already are,
and the scatter skid registers placed under their pins. The design holds 190,579 cells and 33,144 um2 here.

Detailed route of the 52% core (gse-droute-8, not finished in the session)
--------------------------------------------------------------------------

The droute stage of commit ac01d17 started at 07:57 on gse-groute-18 (90 overflowed tracks), on 14 threads beside
the revision's global route, peak 29.9 GB. Pin access took 14 minutes. Violations after each pass, as far as the
session reached: 79,632 (initial), 29,835, 29,739, 6,732, 4,097, 3,175, 2,438 (sixth pass, 09:05). The eighth
pass's route at 40% had 463 after its fourth pass and 1 marker at the end (gse-droute-7), so this route converges
more slowly, with the passes under four minutes each from the fifth on. The session ended before the stage's 15
passes and the final stage without the ECO had run, so the 52% core has no routed database, picture or extraction
yet; the run starts again from gse-groute-18's stamps in the next session.

Detailed route of the revised RTL at 52% (gse-droute-9) and its final stage without the ECO (gse-final-noeco-1)
-------------------------------------------------------------------------------------------------------------

The droute stage of commit e21fcea (the flow of 584ed56 with the routing stages on 10 threads) ran on gse-groute-19
(132 overflowed tracks) from 12:04 to 15:24, 11,955 s, peak 30.9 GB. Violations after each of its 15 passes:

.. code-block:: text

   88863 34875 33904 8738 6937 5791 5271 4621 4069 3598 2855 2397 2132 1987 1663 1545

It ended with 1,545 markers (734 end-of-line keep-out, 335 shorts, 179 end-of-line spacing, 151 metal spacing,
111 cut spacing, 22 cut shorts) on M2 to M4 mostly. 1,382 of them lie in one 30 um square at x 60 to 90 um,
y 150 to 180 um, beside the scatter data pins above the write-combine macros, where the global route's hold delay
cells crowd the gcells (the clock record runs/gse-clock-tree52.rst counts 1,394 hold cells in that window for this
tree). The frozen netlist's route at 52% (gse-droute-8) had 2,438 after six passes and this one 4,621, so the
revision's extra 16,500 cells at the same outline cost routability in that corner. The total wire is 2,059,878 um.

The ECO, reroute and final stages take about two and a quarter hours after the route, so the final stage ran
directly on the detailed route (``make final-without-eco``, folder rev52-noeco) to give the 52% core its first
routed, filled and extracted database and picture (doc/figures/gse_routed_52.png). Its timing at SS with the grade
and FF, extracted:

.. code-block:: text

   HOLD AT SS AND FF, TEST PORTS FREE   worst slack min -55.93   tns min -1951.10
   SETUP AT SS, TEST PORTS LOW          worst slack max -325.01  tns max -53704.46
   u_wcb.merge_line[28]_reg/QN   u_wcb.hit_index[1]_reg/D          -325.01
   host_wr_data[389] (input)     u_host_if.wr_entry1[389]_reg/D    -232.17
   mc_rank_avail[2] (input)      u_coalescer.rank_avail[2]_reg/D   -55.93 (hold, FF)
   max slew violators: 16,907 pins (no ECO repair); max capacitance and fanout: none

.. list-table:: The revised RTL at 52%, global route to the routed and extracted database without the ECO
   :header-rows: 1

   * - figure
     - gse-groute-19
     - gse-final-noeco-1
   * - setup at SS, ps (TNS, ns)
     - -204.8 (-23.5)
     - -325.0 (-53.7)
   * - hold, ps
     - -48.9
     - -55.9
   * - router markers
     - (132 overflowed tracks)
     - 1,545
   * - area, um2 (utilization)
     - 33,144
     - 33,144 (63%)

``signoff run signoff/gse.toml -D build=.../rev52-noeco --only routing,lvs`` (run signoff-rev52-noeco) read the
same corner:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 394 s
           fail shorts: 157 shorts: hold_delay_4078_output to host_wr_data[201], _071841_ to _093391_ to
           host_wr_data[114] to net60605, ... and 152 more
   FAIL  routing      4 of 38 items passed, 1504 s
           fail rules/Lef58EolKeepOut/M4: 268 ... VDD and net73203 at 77.153 173.049 um ...
           fail rules/Lef58CutSpacingTable/V3: 69 ... _001636_ and _092949_ at 65.097 172.692 um ...

Every marker and short quoted lies at x 60 to 90 um and y 163 to 179 um, among the scatter data nets and the
global route's hold delay cells.

The worst setup paths are the two that the burst-path commit (9404e8a) cuts in the RTL: the write-combine hit
lookup and the scatter data port, 120 ps and 70 ps worse extracted than estimated at global route. The hold misses
are controller inputs into their port registers. The slew violators are those that the ECO stage repairs. This
database serves as the 52% core's routed picture and routing record, and it is not a sign-off candidate: the next
pass carries the burst-path RTL and the new clock tree, whose global route on this netlist removed the overflow in
that corner (32 overflowed tracks, 911 hold cells in the window, runs/gse-clock-tree52.rst).

Global route with the burst path and the new clock tree (gse-groute-20)
-----------------------------------------------------------------------

The flow of commit d7ee40e on the RTL of commit 9404e8a (gse-synth-7, 145,012 cells, 297.6 by 185.8 um core)
placed with +7.6 ps (gse-place-16, global placement 2,356 s), met setup after the new tree and balance (+5.0 ps,
gse-balance-16; insertion 274.7 ps and skew 32.8 ps with the trunk at its rule's width), and routed globally with
42 overflowed tracks (7 placed by the congestion report, doc/figures/gse_congestion_52_burst.png). Hold repair took
6,688 cells in three rounds, 6 endpoints left for lack of setup slack.

.. code-block:: text

   HOLD AT SS AND FF, TEST PORTS FREE   worst slack min -19.72   tns min -71.05
   SETUP AT SS, TEST PORTS LOW          worst slack max -248.59  tns max -19869.25
   u_wcb.head[588]_reg/QN   u_wcb.g_merge_word[7].u_cg.u_icg/ENA               -248.59
   u_coalescer.request_line[21]_reg/QN   u_coalescer.present_onehot[18]_reg/D  -134.98
   u_core_reset.domain_q_reg/QN   u_addr_gen.u_cg_beat.u_icg_split1/ENA        -123.65
   max slew violators: 11,477 pins

The write-combine hit lookup and the scatter data port, the two worst paths of gse-groute-19, are no longer among
the worst. The new worst is of the burst path's making: a bit of the head bundle (its burst mask) reaches the
merge-word clock gates' enables through the merge-load choice and a chain of 17 buffers across the write-combine
region, arriving at 1,608 ps against a gate clock that comes before its registers'. That breaks the plan's rule
that a gate's enable is a register output or a few gates from registers beside it, and the cure is the rule's:
compute the merge-word loads a cycle ahead and register them beside each gate copy. The core reset's copy into the
address generator's gates is the same fault of placement. Neither is fixed yet.

.. list-table:: The 52% passes at global route
   :header-rows: 1

   * - figure
     - gse-groute-19 (revised RTL, old tree)
     - gse-clock-tree52 (revised RTL, new tree)
     - gse-groute-20 (burst path, new tree)
   * - overflowed tracks
     - 132
     - 32
     - 42
   * - setup, ps (TNS, ns)
     - -204.8 (-23.5)
     - -116.7 (-3.6)
     - -248.6 (-19.9)
   * - hold, ps (hold cells)
     - -48.9 (13,738)
     - -11.3 (7,746)
     - -19.7 (6,688)
   * - area, um2
     - 33,144
     - (not read)
     - 33,930

The burst-path pass rebuilt on a new machine (rev53) and the gate-enable change at global route (gse-groute-21)
---------------------------------------------------------------------------------------------------------------

The build cache was empty in this session, so the burst-path netlist (RTL of commit 9404e8a, flow of commit d7ee40e,
folder rev53) was rebuilt from synthesis to global route. Every figure of gse-groute-20 came out the same: setup
-248.59 ps (TNS -19,869.25 ps), hold -19.72 ps, 42 overflowed tracks, 192,866 instances, 33,930.27 um2, 11,477 slew
violators, and the same three worst paths. Runs of the flow on four threads repeat exactly across machines.

The RTL of commit 6004197 (merge-word gates on registered copies of head_valid, a gate reset per unit, the
coalescer's request copy; gse-synth-8, 146,279 cells, 52% outline 309.7 by 196.6 um) went through the same flow
(folder rev54): placed +6.9 ps (gse-place-17), +1.7 ps after the tree and balance (gse-balance-17), and at global
route (gse-groute-21):

.. code-block:: text

   hold round 1: 4055 endpoints delayed with 7006 cells, 13 left for lack of setup slack
   HOLD AT SS AND FF, TEST PORTS FREE   worst slack min -14.89   tns min -73.69
   SETUP AT SS, TEST PORTS LOW          worst slack max -278.98  tns max -51139.89
   Total  8510425  3860068  45.36%  5 / 6 / 169                 (overflowed tracks)
   wire 2,677,580 um (2,484,119 in rev53); 195,801 instances, 34,349.45 um2; 13,542 slew violators

The three paths that the change aimed at are gone from the failing set: no clock gate enable of the merge words or
of addr_gen fails, and request_line reaches no compare. The 935 failing endpoints group as follows (a count of the
worst path to each failing endpoint at SS on global-route parasitics, by start and end register group):

.. code-block:: text

   worst ps  endpoints  start -> end
    -279.0     220      u_coalescer.present_onehot -> u_coalescer.cand_field
    -149.8      32      u_coalescer.present_onehot -> u_coalescer.cand_index
     -92.5     202      u_addr_gen.offset -> u_addr_gen.s_data
     -62.5     107      u_addr_gen.offset -> u_addr_gen.beat
    -107.0     163      u_wcb.head -> u_wcb.g_merge_word      (now the words' hold multiplexers)
     -85.6      16      u_write_path.request_pointer -> u_coalescer.present_onehot
     -39.6      53      u_wcb.retire_hit -> u_wcb.entry_we
     -38.8      22      u_read_path.copy_full -> u_read_path.decoded_data

The worst path runs from ``present_onehot[18]`` through the entry's ``ready`` (which leaves out the presented
entry), the rank selector and the 32-way field multiplexer into ``cand_field[209]``: 1,413 ps of data path, of
which about 480 ps are buffers and wires (a 107.9 ps BUFx5 at the start, a 147.4 ps stage behind a BUFx3 on 39.8 fF,
and 114.0 ps of wire into the capture pin at 342 ps of slew). In rev53 this group was not among the worst 20; the
placement differs (8% more wire), and the coalescer's table spreads over the middle of the core, where the
congestion map (doc/figures/gse_congestion_52_rev54.png, drawn by ``make congestion-map``) puts most of the 169
overflowed tracks, between the coalescer and the write-combine region and at the index SRAM's lower left corner.
The path is the candidate cycle's exclusion of the presented entry, which the plan asks for (its split selection
leaves out the entry presented in the candidate cycle): ``present_onehot`` reaches every entry's ``ready`` and, through
it, the whole selector. Moving that exclusion to the pick, as a registered compare of each candidate's index with
the previously presented index, would need a third candidate per rank to keep the offer rate, and is a change of
the plan and of the table's model. It was not made in this session.

The rotator's select (addr_gen ``offset`` gated by the burst state into three stages of 512 multiplexers and the
word choice) is a high-fanout select that the plan asks to replicate, and the merge words' load choice now fans out
to 64 hold multiplexers per word. Both are planned cures for the next RTL change.

Detailed routing started on this database although it misses timing, against the flow's rule, for two reasons
that no global-route figure serves: the build cache held no routed database of any netlist, which the hand-off
needs, and the new clock tree has never been routed and extracted.

Detailed route of the gate-enable change (gse-droute-10)
--------------------------------------------------------

The droute stage (commit e21fcea's script, 10 threads) on gse-groute-21 took 6,442 s. Violations after each pass:

.. code-block:: text

   85399 26070 25228 1733 553 287 157 135 ... 51 44 19 19   (15 passes)

It ended with 19 markers (9 end-of-line keep-out, 5 metal spacing, 3 end-of-line spacing, 1 cut spacing, 1 short),
all in a 3 by 2 um window at x 135.5 to 138.3 um, y 139.8 to 141.4 um: the lower-left pin edge of the index SRAM
``u_index_fetch.u_ring.u_ram``, among hold delay cells (``hold_delay_3489``, ``3783``, ``3923``) and the ring's read
data, where the congestion map of gse-groute-21 shows its densest bins. gse-droute-9 had ended with 1,545 markers
after as many passes, 1,382 of them beside the scatter data pins; with the new tree's shorter hold chains that
corner now routes clean. The cure for the last window is the one the plan gives for the write-combine SRAMs'
edges: keep repair and hold cells off the macro's pin edge.
