Clock tree of the revised RTL at 52% (gse-clock-tree52)
=======================================================

The core clock keeps the plan's trunk and changes the tree below the root. core_clk enters at the bottom-left
corner and runs through three CKINVDCx20 inverters to the root at the core's centre. The root drives one branch
inverter per half, and each branch drives one inverter per quadrant, which drives the taps of its quadrant. There
are 24 taps, each an inverter at the mean place of the cells it serves. The trunk, branch and quadrant nets carry
the ``clock_trunk`` rule (0.16 um wide on M6 and M7, 0.072 um spacing), and their cells are placed and fixed
before the rest of the tree.

Below each tap, two levels of BUFx16f buffers (``clock_upper_*``, ``clock_lower_*``) drive the cells that clock
the registers:

- the 1,641 gate copies (ICGx8DC, at most 24 registers within 30 um);
- 559 leaf buffers (``clock_leaf_*``, BUFx12f) for the 9,113 registers without a gate, grouped like the gate
  copies;
- one buffer per SRAM clock pin (``clock_macro_*``, 15 pins), beside the pin and outside the macro.

Before balancing, every register is therefore six inverters and three cells below the port, gated or not. A tap
serves at most 120 of these cells, a lower buffer at most 40 fF of their clock pins within 50 um and an upper
buffer at most six lower buffers. apb_clk keeps its tree from clock_tree_synthesis.

The tree and balance stages of this worktree ran on a copy of the placed database of the revised RTL at 52% (rev52,
commit 584ed56). Unless a row says otherwise, figures are at SS with the grade's derates, on placement parasitics
with clock wires estimated as M6, read with scripts/clock_report.tcl.

Causes
------

- The tree builder takes the gate copies as macro sinks and builds the registers of each tap in a tree of their
  own, with different depths. In rev52 the gate trees were three or four buffers deep and the register trees of
  the same tap three or four, so gated and free registers differed by up to two levels (cts.log of rev52):

  .. code-block:: text

     Clock net "clock_tap_west_north_1_output"        Sinks 356    Path depth 4 - 4
     Clock net "clock_tap_west_north_1_output_regs"   Sinks 195    Path depth 3 - 3

  The balance stage evened this out with 2,792 BUFx2 delay cells at the drivers' inputs. Each is a clock net above
  the leaves, and 2,792 of the 3,194 such nets of the rev52 balance database are delay cells. After global
  routing, 301 of them had no guide on M6 or M7, only the pin stacks below. Their pins are at most 1.48 um apart,
  against a gcell of 0.57 um.
- The trunk rule asked 0.064 um of spacing, but the kit's spacing table asks 0.072 um beside any wire wider than
  0.032 um.
- Neither the placement nor the global-route estimate reads a non-default rule. Every earlier figure took the
  trunk at 0.032 um, about five times its resistance at the rule's width.
- The balance stage assumed 12 ps per BUFx2 delay cell. In front of a tree buffer it takes 20 to 23 ps at SS with
  the grade, so the chains overshot.

Fixes
-----

- Our own two-level tree below the taps, as above, in flow/cts.tcl. The tree stage writes the three budget parts
  of the latest and the earliest register to ``reports/cts_clock.txt``.
- ``clock_trunk`` at 0.16 um width and 0.072 um spacing, on the nine trunk, branch and quadrant nets.
- ``trunk_wide_parasitics`` (flow/trunk_guides.tcl) replaces the estimate of each net with a rule by a pi model and
  Elmore delays along the shape of its guides, at a fifth of the kit's resistance per um. Its capacitance per um is
  taken as 1.5 times the default width's, which is an assumption until the trunk is extracted. The tree, balance
  and global route stages call it after every estimate, and so does the clock report (without a SPEF), where
  ``CHECK_DEFAULT_WIDTH=1`` turns it off. Each scene gets its own model, since ``set_pi_model`` writes only to the command's scene.
- The balance stage puts delay cells only in front of upper and lower buffers, at the highest buffer below which
  every group is early, with 22 ps per cell. Chains in front of gates were tried first (first tree, folder
  ``clk52/v1``): each took 5.4 fF off the lower buffer above, its neighbours then came earlier, and three rounds
  grew from 643 to 3,664 delay cells. The launch register of the worst setup path then had its clock at
  367.7 ps, and setup after repair was -32.7 ps.

Tree stage
----------

``reports/cts_clock.txt`` of the new tree (clk52):

.. code-block:: text

   sink           to tap      below       left  register
   latest          162.4      105.7       81.9  u_wcb.g_retire_word[0].word[31]_reg/CLK below clock_tap_west_north_1
   earliest        148.8       75.1      126.1  u_wcb.rmw_in_line[0]_reg/CLK below clock_tap_east_north_2

.. list-table:: Budget parts in ps (latest / earliest register), budget 190, 130 and 30 left of 350
   :header-rows: 1

   * - tree, trunk model
     - port to tap
     - tap to register
     - left of the cap
     - insertion max / min
     - skew
   * - rev52, rule's width
     - 131.3 / 132.1
     - 168.4 / 90.8
     - 50.3 / 127.1
     - 299.7 / 222.9
     - 76.8
   * - new, rule's width
     - 162.4 / 148.8
     - 105.7 / 75.1
     - 81.9 / 126.1
     - 268.1 / 223.9
     - 44.2
   * - rev52, default width
     - 226.0 / 226.0
     - 163.3 / 95.6
     - -39.3 / 28.4
     - 389.3 / 321.6
     - 67.7
   * - new, default width
     - 314.2 / 260.4
     - 110.0 / 77.8
     - -74.2 / 11.8
     - 424.2 / 338.2
     - 86.0

The rev52 taps stand one level higher (five taps fed by the branches), so their part below the tap holds four
tree levels, and the two trees should be compared on insertion and skew. At the rule's width the new tree meets
all three parts with 82 ps to spare. At the default width the trunk costs 314 ps to the tap, and the design
depends on the rule reaching the routed database.

Balance
-------

The balance stage was run twice on the new tree, first with 12 ps per delay cell (folder ``clk52``) and then with
22 ps (folder ``clk52/v3``, the stage as it now stands). Insertion and skew are at the rule's width, with the
default width after the slash.

.. list-table::
   :header-rows: 1

   * - figure
     - rev52
     - new, 12 ps cells
     - new, 22 ps cells
   * - insertion max, ps
     - 326.5 / 418.9
     - 294.7 / 446.1
     - 269.6 / 423.3
   * - insertion min, ps
     - 277.1 / 375.1
     - 241.4 / 359.4
     - 233.4 / 351.0
   * - skew, ps
     - 49.4 / 43.9
     - 53.4 / 86.7
     - 36.2 / 72.3
   * - port to tap, tap to register (latest)
     - 123.3, 203.2
     - 159.4, 135.4
     - 158.9, 110.7
   * - delay cells (places)
     - 2,792
     - 334 (314)
     - 190 (190)
   * - clock nets above the leaves
     - 3,194
     - 865
     - 721
   * - setup at SS, test ports low, ps
     - +0.57
     - +2.95
     - +4.07
   * - hold at SS and FF, ps (TNS ns)
     - -75.7 (-167.7)
     - -44.6 (-67.5)
     - -40.4 (-55.9)
   * - max slew / max fanout violators
     - 331 / 731
     - 292 / 928
     - 292 / 928
   * - instances
     - 174,914
     - 172,833
     - 172,688

With 22 ps per cell the tree meets the budget after balancing (158.9, 110.7 and 80.4 ps at the latest register)
with 190 delay cells, and neither setup nor hold is worse than in rev52. The worst setup paths are still the
``host_rd_ready`` inputs, and the worst hold paths the ``host_wr_data`` inputs (-37.9 ps at FF against -72.7 ps).
No clock pin or clock net violates the 60 ps slew limit.

Global route
------------

The first global route of the new tree ran on the 12 ps balance database, with the stage still timing the trunk at
the default width (folder ``clk52``). There the taps of the latest and the earliest register are 54 ps apart
instead of 14 ps, so hold repair padded for skew that the tree does not have:

.. code-block:: text

   hold round 1: 6607 endpoints delayed with 17253 cells, 100 left for lack of setup slack
   Total          7921828       3717802           46.93%            12 / 19 / 5207
   host_wr_data[325] (input)            u_host_if.wr_entry0[325]_reg/D (SDFHx1_ASAP7_75t_L) -636.36

Of its 5,165 overflowed tracks in the congestion report, 4,430 lay in a 50 by 30 um window (x 50 to 100 um, y 150
to 180 um) beside the host write inputs, and 4,175 of these in gcells crossed by hold delay nets.

The global route stage now calls ``trunk_wide_parasitics`` after each of its estimates, so that hold repair, slew
repair and the stage's timing report see the trunk as the tree and balance stages do. It was run on the final
balance database (22 ps cells) in folder ``clk52/g2``, with the stage's script on four threads instead of six
because another run shared the machine. It took 38 minutes.

.. code-block:: text

   hold round 1: 4361 endpoints delayed with 7737 cells, 4 left for lack of setup slack
   Total          7921828       3305499           41.73%             2 /  1 / 32
   u_wcb.rmw_in_line[2]_reg/QN (SDFHx1_ASAP7_75t_L) u_wcb.rmw_pipe_line[5]_reg/D (SDFHx1_ASAP7_75t_L) -116.68

.. list-table:: Global route, rev52 against the new tree
   :header-rows: 1

   * - figure
     - rev52
     - new, 12 ps cells, trunk at default width
     - new, 22 ps cells, trunk at the rule's width
   * - insertion max / min, skew at the rule's width, ps
     - 334.2 / 277.6, 56.6
     - 311.3 / 241.5, 69.9
     - 272.2 / 234.0, 38.2
   * - the same at the default width, ps
     - 419.6 / 375.7, 43.8
     - 446.7 / 359.5, 87.1
     - 424.2 / 351.4, 72.8
   * - hold delay cells (in the window)
     - 13,738 (1,394)
     - 17,489 (1,747)
     - 7,746 (911)
   * - hold before routing, ps
     - -56.8
     - -120.4
     - -10.0
   * - overflowed tracks, router's total
     - 132
     - 5,207
     - 32
   * - overflowed tracks in the window, congestion report
     - 90
     - 4,430
     - 0
   * - wire length, um
     - 2,460,615
     - 2,589,147
     - 2,306,461
   * - setup at SS, ps (TNS ns)
     - -204.8 (-23.5)
     - -636.4 (-107.5)
     - -116.7 (-3.6)
   * - hold at SS and FF, ps (TNS ns)
     - -48.9 (-1.48)
     - -123.4 (-3.10)
     - -11.3 (-0.03)
   * - max slew violators
     - 12,098
     - 13,736
     - 10,095
   * - instances
     - 190,579
     - 192,336
     - 182,094
   * - nets above the leaves with a guide on M6 or M7
     - 2,892 of 3,194
     - 793 of 865
     - 662 of 721

Insertion and skew are placement estimates on the global-route database (clock report, no SPEF). Setup, hold and
slew are the stage's own report on global-route parasitics (``reports/groute_timing.txt``).

With the trunk modelled, hold repair needs fewer than half the cells of the first run and 44% fewer than rev52, and
the overflow in the host write window is gone. The second run changed the balance database as well as the model.
Timed at the rule's width, the two balance databases differ little in hold (-44.6 against -40.4 ps), so we take
the model as the main cause, but the two were not run apart. The router's congestion report lists three overflowed gcells, two at
x 53 um, y 146 um and one at x 48 um, y 108 um. Every tree still delays the two host write skid registers
(``u_host_if.wr_entry0`` and ``wr_entry1``, 1,022 endpoints), because their input delay is 0 ps at hold and they are
among the latest sinks (``u_host_if.wr_entry0[327]_reg`` is the latest, 272.2 ps, below
``clock_tap_west_north_7``). They account for 413 of the 549 chains that end in the window, against 430 in rev52,
and the window holds 911 hold delay cells against 1,394, so each chain is shorter. A tap placed to give them an
earlier clock was not tried, since the window no longer overflows.

The worst hold path is ``host_cpl_ready`` to ``u_host_if.cpl_taken_reg`` (-11.3 ps at FF), followed by the
write-combine retire words into the data SRAMs (-5.4 ps). The worst setup path runs from ``u_wcb.rmw_in_line[2]_reg``
below ``clock_tap_east_north_2`` to ``u_wcb.rmw_pipe_line[5]_reg`` below ``clock_tap_west_north_8``. Its data path
takes 1,257 ps, most of it in a chain of 17 buffers on the launch register's output. The launch clock arrives at
242.9 ps (behind one delay cell) and the capture clock at 190.2 ps. Of this 52.7 ps between the two quadrants at SS
with the grade's derates, 18.2 ps is returned as reconvergence pessimism. The coalescer's candidate field and the
write-combine hit lookup follow.

We judge the new tree better than rev52 at global route on every figure above. The comparison leans on the trunk
model in both directions, however. The global route of rev52 also timed its trunk at the default width and was not
rerun with the model, and the hold repair of the new tree is now only as good as the model's 1.5 capacitance
factor.

The old tree routed at 52%
--------------------------

The revised RTL's detailed route with the old tree (gse-droute-9, final stage without the ECO, folder
rev52-noeco) gives the first routed and extracted reading of the trunk model. The trunk and H-tree nets carry the
rule in the routed database (``NONDEFAULTRULE clock_trunk``, M6 and M7 at 160 DEF units), and each trunk stage's
wire takes 15.7 to 22.9 ps (``make clock-trace`` on the latest sink):

.. code-block:: text

   core_clk: 27153 sinks
       insertion max 477.6 ps, min 361.3 ps, mean 391.7 ps, skew 116.4 ps
       budget parts in ps            latest   earliest   budget
           port to the tap           219.6      203.1      190  over
           tap to the sink           258.1      158.2      130  over
    135.9  rise  clock_trunk_3/Y        cell 24.1 ps
    156.4  rise  clock_branch_west/A    net clock_trunk_3_output, fanout 2, wire 20.5 ps, routed M6 129.5 ...

.. list-table:: The old tree at 52%, estimated against routed and extracted
   :header-rows: 1

   * - figure, ps
     - tree stage, rule's width modelled
     - tree stage, default width
     - routed and extracted
   * - port to the tap, latest sink
     - 131.3
     - 226.0
     - 219.6
   * - insertion max
     - 299.7
     - 389.3
     - 477.6
   * - skew
     - 76.8
     - 67.7
     - 116.4

The routed trunk reads close to the default-width estimate, not to the model's, although the rule's width is
there. The model takes the wire's Elmore delay alone, at a fifth of the resistance, and gives 4 to 7 ps a stage.
The extracted stages take two to three times that, and the cells after them are slower with the slower edges. So
the model is optimistic by about 90 ps on the path to the taps, and the new tree's 162.4 ps to its taps (272.2 ps
of insertion) must be read against that until the new tree is routed. The trees below the taps added 258 ps in the
routed old tree against 168 ps estimated, with three BUFx16f levels, a leaf buffer and a delay cell in the path,
which is what the new tree removes.

What failed or was not checked
------------------------------

- Setup at global route still fails (-116.7 ps, TNS -3.6 ns), as does hold (-11.3 ps at FF on
  ``host_cpl_ready``). Four functional endpoints were left without hold delay for lack of setup slack, and
  10,095 pins exceed the slew limit, for the ECO stage.
- The router ended with 32 overflowed tracks (30 on M6) after its 15 congestion passes, of which its congestion
  report places only three.
- No detailed route, extraction or clock-layer check on routed wires was run, so the rule's width and the 1.5
  capacitance factor are not confirmed, and neither is the layer rule. At the default width the tree misses the
  insertion cap (424.2 ps), so the design depends on the rule reaching the routed database. After global routing,
  59 of the 721 nets above the leaves (56 delay nets and 3 lower-buffer nets, pins at most 0.84 um apart) have no
  guide on M6 or M7 and would fail the rule once routed. The trunk's pin access at its buffers, which failed the
  rule in the eighth pass, was not changed.
- The global route of rev52 was not rerun with the trunk model, so its column is not like for like. Nor was the
  12 ps balance database rerun with it, so the share of the balance change in the new tree's result is not known.
- ``make congestion-map`` rebuilds the stages before global route in a folder without them, so the map of
  ``clk52/g2`` was drawn with the target's own command (``flow/congestion_map.py``).
- The leaf buffers drive up to 24 registers like the gate copies, so the fanout limit of 16 in the balance stage
  reports 928 violators against 731 in rev52.
- The plan's clocking section was brought to this tree with the commit that carried it.

The new tree routed and extracted (gse-final-noeco-2)
-----------------------------------------------------

The tree of commit d7ee40e was first routed on the RTL of commit 6004197 (gse-droute-10, then the final stage
directly on the detailed route, ``make final-without-eco``, folder rev54-noeco). ``make clock-report`` and
``make clock-layers`` on its database and SPEF, SS with the grade:

.. code-block:: text

   core_clk: 28898 sinks
       insertion max 410.3 ps, min 337.8 ps, mean 375.5 ps, skew 72.5 ps
       budget parts in ps            latest   earliest   budget
           port to the tap           281.1      257.0      190  over
           tap to the sink           129.2       80.9      130
           left of the cap           -60.3       12.2       30  short
   FAIL clock_report: core_clk insertion 410.3 ps over 350 ps
   FAIL clock_layers: 808 of 824 nets with wire below M6 off the via stacks at their pins, or without wire
       267 of them without any wire on M6 or M7
       longest piece off the stacks by layer: M2 in 175 nets, M3 in 453 nets, M4 in 105 nets, M5 in 75 nets

Against the old tree routed at 52% (gse-final-noeco-1: 477.6 ps, 219.6 ps to its tap, skew 116.4 ps) the insertion
is 67 ps lower and the skew within the 80 ps limit, and the part below the taps meets its 130 ps. The part from the
port to the taps is 91 ps over its 190 ps budget, where the global-route estimate gave 162.4 ps: the same gap of
about 90 ps between the trunk model and extraction that the old tree showed. The trunk model therefore
underestimates the routed trunk, and the trunk needs either stronger or more stages, or less wire, before the cap
can be met. The clock-layer rule fails on almost every net above the leaves: the detailed router leaves short pieces
on M3 to M5 at nearly every pin beyond the via-stack allowance (mostly under 1 um), and 267 short nets have no M6
or M7 wire at all; the trunk's first stage has 0.67 um on M4 with its far end 46.9 um from the nearest pin.
