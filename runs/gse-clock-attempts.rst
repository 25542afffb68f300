Clock insertion attempts on the 40% core
========================================

The second pass builds the core at 40% starting utilization, 321.8 by 200.9 um. With the tree of flow/cts.tcl
unchanged, the latest sink group comes 420.3 ps after the clock port at SS with the grade, against the 350 ps cap.
We ran ten tree variants on one copy of the placed database of run gse-place-6 to find where the time goes and how
much can be won back. Each variant is a copy of the tree stage, measured with scripts/clock_report.tcl and a
per-group latency script on placement parasitics with every clock wire estimated as single-width M6. None of them
was balanced, repaired or routed, and none is in the flow yet.

Where the time goes
-------------------

The path to the latest register of the unchanged tree (u_apb_regs.completed_count[19]_reg):

.. code-block:: text

   port to root inverter (clock_trunk_3)    150.0   four CKINVDCx20, 85 um of M6 between them
   west branch and west-north tap            218.0
   five tree buffers below the tap           383.2   the gate tree of 652 gates
   ICGx4 gate copy                           419.4   16 registers
   register clock pin                        420.8

About half of each trunk stage is wire, 85 um of single-width M6 (about 1 kOhm) into the next inverter's 11.9 fF
input. The tree builder counts the clock gates as macro sinks and clusters them by four whatever
-sink_clustering_size says, so the west-north tap with 652 gates gets a gate tree five buffers deep.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - latest group ps
     - skew before balancing ps
   * - baseline
     - flow/cts.tcl as committed
     - 420.3
     - 101.5
   * - 16 taps
     - a four-level H-tree, taps at the centres of sink quarters
     - 425.2
     - 85.8
   * - split stages
     - one root inverter per side and one branch inverter per tap
     - 429.9
     - 101.5
   * - larger gates
     - gate copies of ICGx8DC instead of ICGx4
     - 414.9
     - 96.2
   * - gate clusters of 12
     - -macro_clustering_size 12, register clusters of 40
     - 419.3
     - 123.9
   * - gate clusters of 6
     - ICGx8DC with -macro_clustering_size 6
     - 411.1
     - 92.4
   * - second tap
     - as above, and a second west-north tap, sinks split at the gates' median x
     - 395.2
     - 97.0

The 16-tap tree shortened the trees below the taps by 51 ps, but its two extra H-tree levels cost 56 ps. Splitting
the root and branch stages made each cell 7 ps faster and each wire end in two inputs, so the wires lost more than
the cells won. On this wire model the trunk is near its best stage length, and its delay lies in the resistance of
single-width M6. The best variant, the last row, brings the four taps within 8 ps of each other. Its latest group is
a register group under the west-south tap, 25 ps earlier than the baseline and 45 ps over the cap.

The trunk's wire width
----------------------

The non-default rule for the trunk in flow/cts.tcl is not applied. The tree stage's log shows it:

.. code-block:: text

   [WARNING ODB-1009] Invalid input in create_ndr cmd
   [WARNING ODB-1002] Layer 0.064 not found
   [WARNING ODB-1003] (M6) layer's width from (clock_trunk) NDR is not defined. Using the default value 0.032

create_ndr takes a layer range and one value in each pair, so the rule must be written {M6:M7 0.064}. The kit's
M6 and M7 also carry a width table (0.032, 0.16, 0.288 and wider), so 0.064 is not a legal width there, and the
rule needs either double spacing at the default width or a width of 0.16 um. The routed trunk of the second pass
therefore has the single width that the estimate assumes.

Scaling the trunk nets' resistance and capacitance in the estimated parasitics gives an idea of the width's worth.
At half the resistance (and 15% more capacitance) the baseline comes to 382.4 ps and the second-tap variant to
358.4 ps. At a 0.16 um width (a fifth of the resistance, 50% more capacitance) the second-tap variant comes to
345.1 ps. These factors are assumptions and were not extracted, so only a routed run with a legal rule can confirm
them.

What was not checked
--------------------

- No variant was balanced, so the insertion after balancing and the number of delay cells are not known.
- The effect of ICGx8DC on the enables' setup, its larger footprint (0.70 against 0.31 um2 for 1,646 copies) and
  the SLVT share were not checked.
- Gate clusters of 12 crashed the tree builder (an assertion in its sink clustering) on a 16-tap net with 11 gates.
  That variant was run again with clusters of 8.
- The next pass takes the second-tap tree, the corrected rule with a legal width, and a routed measurement.

Taps at their sinks' mean place (gse-cts-13, gse-balance-9)
-----------------------------------------------------------

The clock trace of gse-final-5 (runs/gse-final.rst) found the split north-west quadrant's second tap at the
quadrant's centre (x = 84.8 um) and its leaves 40 to 70 um east of it. The seventh pass's tree stage (commit
3656493) puts every tap at the mean place of its sinks instead. Its tree and balancing stages were run on the sixth
pass's placement (gse-place-9) in a build folder of their own, and clock_report.tcl was run on both balanced
databases without an extraction (clock wires estimated as M6, as the tree stage does), so the figures compare the
trees, not the routed clock:

.. code-block:: text

   tap                       sinks   mean place (um)    quadrant centre (um)
   clock_tap_west_south        840   (107.3,  47.9)     (84.8,  54.5)
   clock_tap_west_north_1      355   ( 49.1, 168.6)     (84.8, 155.0)
   clock_tap_west_north_2      634   (125.1, 167.1)     (84.8, 155.0)
   clock_tap_east_south       4375   (250.7,  55.0)     (232.8, 54.5)
   clock_tap_east_north       2839   (253.6, 162.5)     (232.8, 155.0)

=========================  ==========================  ==========================
figure                     gse-balance-8 (centres)     gse-balance-9 (mean places)
=========================  ==========================  ==========================
insertion max, estimated   452.9 ps                    459.2 ps
insertion min              396.6 ps                    413.9 ps
skew                       56.4 ps                     45.3 ps
setup at SS after repair   -88.8 ps (TNS -3.0 ns)      -86.9 ps (TNS -3.3 ns)
hold                       -79.5 ps                    -87.6 ps
standard cells             181,938 (balance area)      182,156
=========================  ==========================  ==========================

At the tree's own estimate the move takes 11 ps of skew off and adds 6 ps of insertion, since the H-tree's arms to
the moved taps are longer; setup is the same within 2 ps. The estimate counts no detour, so what the move gains in
routed leaf wires is not known until a routed run. The trace's larger finding, the trunk's detour, is not touched
by this stage: the seventh pass's straight trunk guides act in the detailed routing and ECO stages.
