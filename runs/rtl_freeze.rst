RTL freeze
==========

The RTL is frozen at the commit that adds this record. Later RTL changes need a reason from a report, a review
finding or a failing test, named in the commit.

Changes since the trial netlist
-------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``apb_pslverr`` is cleared in the APB reset (rtl/apb_regs.sv)
     - The four-state reset simulation of the placed netlist left ``apb_pslverr`` unknown after both resets. The
       flag is loaded through the answer's clock gate, which is open during reset, from ``response_error``, which
       depends on the unreset ``held_word``. The specification now says that ``apb_pready`` and ``apb_pslverr``
       stay low after an APB reset until the next access is answered.

The second review of the plan (rows R19 to R21 of the review table) added directed tests and changed no RTL, since
the RTL as built already held each fix.

Checks on the frozen RTL
------------------------

``signoff run signoff/gse.toml --only lock,design,bench,mutants,coverage`` gave SIGNOFF PARTIAL with every selected
check passing: lock, design (14 items), bench (16 items, 12 runs), coverage (99.52% lines, 99.20% branches) and
mutants (27 of 30, 20 of 20 in control; the survivors are coalescer.sv:249, coalescer_recent.sv:42 and
apb_regs_counter.sv:17). Bench figures: 2000 gather elements, 250 dense lines, 1000 column requests and 250 merges
per kcycle, and a read-to-line latency of 10 cycles.

The layout of the first full pass (gse-cts-7, gse-balance-3) was made from the RTL before this change and has
not been rebuilt.

Change after the freeze: the reset synchronizer (rtl-change-1)
--------------------------------------------------------------

The crossings report of gse-signoff-3 failed the APB reset synchronizer: ``gse_reset_sync`` took the early port
reset from stage ``STAGES-2``, which for the two-stage ``u_apb_reset`` is its first stage, so that stage fed
``apb_pready_reg`` beside the second stage.

.. code-block:: text

   OPEN  crossings    6 of 7     reset/core_rst_n: u_apb_reset.chain[0]_reg, stage 1 of 2, feeds
                                 u_apb_regs.apb_pready_reg besides u_apb_reset.chain[1]_reg

In commit 84f5323 the port reset is the last stage, and the domain reset is one flop after it. The port reset
still asserts one cycle ahead of the rest of the domain and releases with it, and every reset now takes one edge
more, which the interface specification's reset table gives (core: outputs cleared at the 4th edge after the
fall, first transfer at the 6th after the rise; APB: 3rd and 4th). The bench followed in commit 6152047: its first
APB access after a reset waits for the 4th edge, and quiet outputs are checked after the 4th edge of a reset.
Before that, every run failed on its first APB access, which the bench started at the old 3rd edge, and the
``core_reset`` run read ``mc_rd_ready`` high at the old edge.

``signoff run signoff/gse.toml --only lock,design,bench,mutants,coverage -j 6`` on commit 6152047 gave SIGNOFF
PARTIAL with every selected check passing: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 at 26 of 30 (86.7%)
and 100% in control. The sampled mutants change with the netlist. The survivors were coalescer.sv:249,
coalescer_select.sv:48 (new), coalescer_recent.sv:42 and apb_regs_counter.sv:17. Bench figures are unchanged:
2000 gather elements, 250 dense lines, 1000 column requests and 250 merges per kcycle, and a read-to-line latency
of 10 cycles.

Surviving mutants
-----------------

Commit 60c8c00 adds two cases to the ``gathers`` run, which then catches two of the four survivors. The same
function checks on that commit passed again, with 28 of 30 mutants caught (93.3%) and 20 of 20 in control;
coverage stayed at 99.52% of lines and 99.20% of branches.

- coalescer.sv:249 (``lane_hit`` inverted). An entry turned away on lane 0 no longer closes, so its burst ends up
  with two open entries, and a later element of that burst is written into a third entry of another burst. The
  new case is an indexed gather of 18 elements on a rank held away, in which elements 1, 4, 8, 12 and 17 share
  a burst. With the mutant, element 17 returns the wrong word.
- coalescer_select.sv:48 (``older_q[219]`` stuck at 1, the pair of entries 7 and 31). When entry 31 is the
  oldest and entry 7 the second oldest, the row-hit pick selects both, and the request carries the OR of two
  burst addresses. The new case fills the table with 7 bursts on rank 0, 24 on rank 1 and one rank 2 row hit in
  the last entry, all held, and then releases ranks 1, 2 and 0 in turn. With the mutant the run hangs.

Two stay, and no test written from the interface specification can catch them:

- coalescer_recent.sv:42 (``~|update_match`` stuck at 1). The signal feeds only the row-hit bits, which feed
  only the order in which the rank selector picks requests. The specification leaves that order free.
- apb_regs_counter.sv:17 (a bit of the increment stuck at 1 in the clock gate's enable). The ``UNCORRECTABLE``
  counter's clock gate then stays open, and the register reloads its own value when the increment is zero.
  Nothing at the ports changes.


Revision after the first full pass
----------------------------------

The first full pass gave the reasons for one revision, which the freeze allows: the setup reports of
gse-balance-11, gse-groute-15 and gse-final-8 (the coalescer's selection 40 to 52 cells deep from ``rank_avail``
into ``request_line``, its merge input into ``write_entry``, ``row_hit`` and ``held``, ``mc_req_grant`` into the
row-hit and taken flags, ``host_wr_valid`` into the host write clock gates at -243.7 ps, register-to-gate-copy
enables, ``send_pointer`` into ``mc_wr_data``, and the read path into the write-combine read-modify-write across the
die), and the review rows R22 to R35. The burst path for contiguous descriptors is not in this revision, so the
dense-line and merge goals stay open.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Two-cycle merge in the coalescer: lookup into a registered match, entry index and bank occupancy, then the
       write with a re-check of the matched entry (not presented, bank room counting merges in between); a lane
       whose burst equals one of the bundle being placed takes that bundle's entry
     - merge paths into ``write_entry``, ``row_hit`` and ``held``; R24, R30
   * - Split rank selection: each rank's best two candidates registered a cycle ahead, pass-over and stand-in
       tests in the cycle itself, row-hit ranks first in a rotating order across ranks
     - ``rank_avail`` and tag paths into the request register; R22
   * - The grant selects between two registered next values of the row-hit, presented and retired state, the tags
       and the recent list
     - ``mc_req_grant`` paths into the table flags
   * - Recent-bank list as an age-matrix LRU behind one clock gate enabled by ``mc_req_valid``
     - ``mc_req_grant`` reached 16 clock-gate enables
   * - Registered enables in the coalescer's input and write stages, and the hold compared in two registered
       halves
     - gate-enable rule; the ``held`` path
   * - host_if skid buffers with write and read pointers, the gate enable set a cycle ahead, the port valid only
       setting a full flag; ``host_rd`` and ``host_cpl`` output registers ungated with a one-hot hold multiplexer
     - ``host_wr_valid`` into ``u_cg_wr0`` and ``u_cg_wr1`` (-243.7 ps in gse-final-8); no input port into a gate
       enable
   * - write_path: the tail entry loads every cycle, one-hot send select with a copy per 72-bit codeword,
       ``mc_wr_data`` ungated with a hold multiplexer
     - ``send_pointer`` into ``mc_wr_data`` (576 bits)
   * - read_path: skid entries on registered pointers, the decode gate without the tag lookup, a copy of the skid
       state per codeword, and a register stage (``far_*``) on the index and merge bursts
     - the read path into the write-combine read-modify-write across the die; R32 (one stage, not three)
   * - wcb: an input stage on merge-read data, entry-line gates on the registered free pick, the head's compares
       registered as a bundle enters
     - the same path, and the entry-line gate enables (498 gate copies before)

Latency changes: a read-merge-rewrite line reaches the write staging two cycles later, so its write request and a
scatter's completion can come up to two cycles later, and an index burst reaches the ring one cycle later. The
read-to-line count and every handshake's timing are unchanged.

Cells per unit, synthesis of the frozen RTL (gse-synth-4) and of the revision (gse-synth-6, commit 584ed56):

.. list-table::
   :header-rows: 1

   * - unit
     - frozen
     - revision
   * - coalescer
     - 43,883
     - 54,942
   * - wcb
     - 26,896
     - 28,326
   * - read_path
     - 15,041
     - 16,051
   * - write_path
     - 10,451
     - 9,171
   * - host_if
     - 6,205
     - 6,180
   * - all units, with the top's glue
     - 123,376
     - 135,580

The coalescer's growth is the split selection's eight 32-way candidate field multiplexers (about 3,700 cells),
about 670 new registers and about 1,800 cells for the recent list, which no longer shares one clock gate per
position. The flat netlist has 27,191 flops (25,039 before), and its 52% outline is a 299.4 by 190.1 um die
(56,905 um2), over the die-area goal of 54,100 um2.

Synthesis timing at SS with the grade, ideal clocks and no wire load, before and after, on the coalescer's
classes: ``rank_avail`` to the request register 328.4 ps of slack in 23 cells, now 778.4 ps in 13; the new first
selection cycle (table to candidate registers) 427.3 ps in 21 cells, the second 534.3 ps in 20; merge to
``write_entry`` 431.1 to 606.3 ps; grant to the worst endpoint 344.6 to 411.3 ps. Enable arrivals outside the
coalescer: decode gate 689 to 252 ps, entry-line gates 554 to 273 ps, host write gates 768 to 202 ps. Placed
timing of the revision is in runs/gse-place-td.rst.

``signoff run signoff/gse.toml --only lock,design,bench,mutants,coverage -j 4`` on the revision (run
rev-function, commit 584ed56 with the documents of the next commit) gave SIGNOFF PARTIAL with every selected check
passing: design 14 items, bench 16 items, coverage 99.62% of lines and 99.31% of branches, mutants 27 of 30
(90.0%, 4 others proved equivalent) and 20 of 20 in control. The bench figures are unchanged (2000 gather
elements, 250 dense lines, 1000 column requests, 250 merges, read-to-line 10 cycles), with 102 sparse-scatter
elements per kcycle. Three mutants survived that run:

- write_path.sv:106, bit 0 of ``tail_next - send_next`` stuck at 0 in the staging-open compare. The difference
  never exceeds 4, so the mutant changes no value that occurs; the sign-off's proof did not decide it in its time.
- apb_regs_counter.sv:17, a bit of the increment stuck at 1 in the ``UNCORRECTABLE`` counter's clock-gate enable:
  the register then reloads its own value, and no port shows it. The testbench may not reach inside the design,
  and the mutants are built without the RTL's assertions, so an idle-activity assertion cannot catch it. It stays
  as a listed weakness.
- coalescer.sv:891, bit 30 of an index-fetch request's burst stuck at 1 in the taken auxiliary line, which sends the
  index read to the wrong rank when it is loaded in the cycle after another grant. Every index list of the bench
  stood in rank 3, whose bit 30 is already 1. A new case in the ``gathers`` run puts the list in rank 0 and in
  rank 1, loads its read in the cycle after a grant and checks the row-miss count at the controller (2 expected and
  measured; the mutant gives wrong data and 4). With it, ``signoff run --only bench,mutants`` (run wt-bench-mutants3)
  catches 28 of 30 (93.3%) and 20 of 20 in control, and the first two survivors above remain.

Change after the revision: the burst path and two setup fixes
--------------------------------------------------------------

Three changes follow. Their reasons are the two goals that the revision left
open and two setup paths of the revised RTL's global route at 52% (gse-groute-19, SS, 1250 ps period):

.. code-block:: text

   FIGURE dense_lines_per_kcycle 250.0         (goal 500)
   FIGURE wc_merges_per_kcycle 250.0           (goal 500)
   -204.8 ps  u_wcb.merge_line[*]_reg -> 64 line compares -> OR4/OR5 trees -> u_wcb.hit_index, hit_was_locked,
              hit_we, hit_any
   -161.8 ps  host_wr_data[*] (input delay 690 ps) -> u_host_if.wr_entry0 / wr_entry1

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Burst path: addr_gen emits one burst bundle per cycle for VL, VS and 8-byte stride VLS or VSS (``g_burst``,
       ``s_burst``, run length in ``*_count``), with scatter beats rotated by the base's word in a three-stage
       rotator. The coalescer places a burst bundle whole in a new entry that is allocated closed, and wcb takes it
       into the merge register as one line with a word mask. ``s_data`` carries eight words.
     - dense lines and merges at 250 per kcycle, because eight elements took four cycles in two lanes
   * - wcb registers only the 64-bit compare vector (``retire_hit``) as a line retires, and encodes the hit entry's
       word enables, index and lock from it in the action cycles. A release clears its bit. No cycle is added.
     - ``merge_line`` into the compares and their encoders, -204.8 ps
   * - host_if: one port register per ``host_wr_data`` bit, gated by copies of ``host_wr_ready``, and the skid
       entries loaded from it a cycle later. ``host_wr_ready`` counts the beat in the port register, so the port
       never takes beats in three consecutive cycles.
     - ``host_wr_data`` into two entry registers each, -161.8 ps

The first mutant run on this change failed before it drew a mutant: every run with a scatter failed on the RTL as
Yosys reads it, while the same runs passed in Verilator.

.. code-block:: text

   error run: with no mutant on, run test=workload of gse_tb does not pass on the RTL as Yosys reads it:
   ... (VS of 19 from 0008081ef0 ...): byte address 0008081f00 holds 1c009da2ba57b7fc7c, expected 152ed1d0608d1e588a

The rotator had been written with a cast loop index (``incoming[3'(b - 1)]``). A four-line test module evaluated
with ``sat`` after ``read_slang`` gives ``00 00 01 02 03 00 00 00`` for a rotation by one word of ``00`` to ``07``,
so read_slang elaborates that index wrongly, and the synthesized netlist carried the same fault. The index is now
written ``(b + 7) % 8``, for which the same test gives the rotation. Synthesis and the mutant run were repeated on
the corrected RTL.

Latency: scatter data reaches addr_gen one cycle later. Nothing else changes in the timing of a handshake, and the
read-to-line path is untouched.

Synthesis timing at SS with the grade, ideal clocks and no wire load, on the netlist of the current main and on
this one (an STA session outside the flow, in folder burst-sta, not committed). These figures carry no wire delay, so they show the depth of each
class, not the routed slack:

.. list-table::
   :header-rows: 1

   * - path class
     - main
     - this change
   * - ``merge_line`` onward
     - 619.3 ps, 17 cells, into ``hit_we``
     - 782.7 ps, 13 cells, into ``retire_hit``
   * - ``host_wr_data`` onward
     - 502.2 ps into ``wr_entry0``, fanout 2 per pin
     - 503.3 ps into ``wr_port_data``, fanout 1 per pin
   * - port register to skid entry
     - (none)
     - 1123.8 ps, 3 cells
   * - ``retire_hit`` onward, the new encoders
     - 540.8 ps, 19 cells
     - 479.8 ps, 21 cells
   * - worst of the design
     - -143.7 ps (addr_gen ``out_waddr``)
     - 0.5 ps (addr_gen ``out_waddr``)

The worst path of both netlists is the lane adder of addr_gen into ``out_waddr``, which this change does not touch.
The difference between the two comes from ABC's mapping, not from the RTL. This timing was taken on the netlist
before the rotator's correction below, so it covers wcb and host_if, whose RTL has not changed since, and says
nothing about the rotator's paths, which have not been timed. Placed and routed timing of this change
has not been run.

Cells per unit, synthesis of the current main (burst-synth-main, from the same tools, 135,580 cells as gse-synth-6)
and of this change (burst-synth):

.. list-table::
   :header-rows: 1

   * - unit
     - main
     - this change
     - flops, main and now
   * - addr_gen
     - 4,111
     - 9,689
     - 1,070, 1,475
   * - wcb
     - 28,326
     - 30,908
     - 5,538, 6,308
   * - host_if
     - 6,180
     - 7,218
     - 2,372, 2,885
   * - coalescer
     - 54,942
     - 55,595
     - 7,251, 7,266
   * - read_path
     - 16,051
     - 15,508
     - 3,701, 3,701
   * - write_path
     - 9,171
     - 9,376
     - 3,497, 3,497
   * - all units, with the top's glue
     - 135,580
     - 145,149
     - 27,191, 28,894

The growth is the function of the burst path and the port register:

- addr_gen: the 512-bit rotator (three stages of 512 two-way multiplexers), the choice between the rotated beat and
  the previous one for each burst word, and six more 64-bit output words (384 flops).
- wcb: the input register and its skid carry eight data words instead of two (768 flops) and the word mask.
- host_if: the 512 port flops, each with the inverter that the kit's flop needs, and eight clock gates.
- read_path and write_path have no RTL change. Their figures move by -543 and +205 cells between the two
  syntheses, which is ABC's variation and gives the size of the noise in the other rows.

The 52% outline grows with the cells, about 7% more than the revision's 56,905 um2, so the die-area goal stays
missed. No floorplan stage has been run on this netlist.

Function checks: ``signoff run signoff/gse.toml --only lock,design,bench,coverage,mutants`` on the corrected RTL
(run burst-function2, commit 9404e8a) passes every selected check: design 14 items, bench 16 items, coverage 99.79%
of lines and 99.68% of branches, mutants 28 of 30 (93.3%) and 20 of 20 in control. The two survivors are those of
the revision (write_path.sv:106 and apb_regs_counter.sv:17), with the reasons given above. Bench figures: 2000
gather elements, 500 dense lines, 1000 column requests, 1000 accepted read bursts and 500 merges per kcycle, 102
sparse-scatter elements, read-to-line 10 cycles (11 from first presentation). The twelve runs take about 27 s of CPU
together in ``make bench``. An earlier run on the RTL before the rotator's correction (burst-function) gave the same
figures, and its mutant run stopped at the Yosys reading described above.

Two of the new assertions in host_if were written with this change. The one that the skid entry at the write
pointer is empty when a beat leaves the port register was seen to fail on a broken copy of the RTL. The one that
the port register's gate enables equal ``host_wr_ready`` has not been seen to fail. The new bench cases were written
from the specification text of this change by the RTL's author, not by another, which is a weakness of these
tests.

Change after the burst path: gate enables and the presented request's copy
---------------------------------------------------------------------------

The reasons are the three worst setup paths of the burst-path netlist at global route on the 52% core
(gse-groute-20, SS with the grade, 1250 ps period, flow of commit d7ee40e), each a break of the plan's rule that a
clock gate's enable is a register output or a few gates from registers beside it, or of its rule on long routes:

- u_wcb.head[588] into the merge-word gates' enables (-248.6 ps): the head bundle's burst mask reached
  ``merge_word_load`` through the lane and merge choices and a chain of 17 buffers, against a gate clock that comes
  before its registers'. Each merge word's gate now opens on its own copy of ``head_valid`` (eight flops, each
  following head_valid's next state through its own value, which keeps synthesis from merging them), and the word's
  exact load choice selects a hold multiplexer on its 64 data bits. A merge word loads only while the head holds a
  bundle, so the gate still closes whenever the write-combine input is idle. An assertion states that each copy
  equals ``head_valid``.
- u_core_reset.domain_q into u_addr_gen's gate enables (-123.6 ps): every gate's enable includes its domain reset,
  and that net spans the die. The reset synchronizer now gives ``rst_next_n``, its last stage, which the domain
  reset takes one cycle later, and each core-clock unit with gates registers it into its own ``gate_rst_n`` for its
  gates, so the reset term of a gate's enable comes from a flop of its own unit. The copy equals ``rst_n`` in every
  cycle once the synchronizer has filled; units are kept apart at synthesis, so the ten copies stay.
- u_coalescer.request_line into present_onehot (-135.0 ps): the request registers drive the controller ports from
  the die edge, and the table's bank and row compares read them. The compares (the table's "opened" test, the
  row-hit update, the entries' and the recent-bank list's grant inputs) now read ``request_copy``, a copy loaded
  whenever the next request is valid. It therefore equals ``request_line`` whenever ``mc_req_valid`` is high, and
  every compare that reads it is qualified by ``mc_req_valid`` or the grant; an assertion states the equality.

No interface or cycle behaviour changes. Synthesis of this RTL (gse-synth-8): 146,429 cells (145,149 before),
wcb 32,423 (30,908; the 512 hold multiplexers and their select buffers), coalescer 55,563 (55,595), the other units
within ABC's variation.

Function checks: ``signoff run signoff/gse.toml --only lock,design,bench,coverage,mutants`` on this RTL (run
rev54-function) passes every selected check: design 14 items, bench 16 items, coverage 99.79% of lines and 99.69%
of branches, mutants 28 of 30 (27 caught, 1 hung; 4 others proved equivalent) and 20 of 20 in control (18 caught,
2 hung). The survivors are write_path.sv:118 (the staging-open compare bit of before, moved by the gate-reset
lines) and apb_regs_counter.sv:17, with the reasons given above. The bench figures are unchanged: 2000, 500, 1000,
1000 and 500 per kcycle, 102 sparse-scatter elements, read-to-line 10 cycles (11 from first presentation).

The two new assertions were each seen to fail on a broken copy of the RTL built by ``make bench``: with each
merge-gate copy never cleared (``skid_valid | copy | accept``), wcb.sv's assertion fails in the scatter runs; with
the request copy loaded only on a grant, coalescer.sv's fails in ten of the twelve runs.

Change after the gate enables: the presented entry left out at the end of the candidate cycle
---------------------------------------------------------------------------------------------

The reason is the worst setup group of gse-groute-21 (SS with the grade, 1250 ps period, flow of commit d7ee40e on
the RTL of commit 6004197): 220 endpoints from ``u_coalescer.present_onehot`` into ``cand_field``, worst -279.0 ps,
and 32 into ``cand_index``, worst -149.8 ps. The plan's candidate cycle leaves out the entry presented in that
cycle, and the RTL did so through each entry's ``ready`` flag, so the presented flags entered the selector's
comparison of every pair of entries and crossed the whole table before the 32-way field multiplexers.

The selector now ranks the entries with the presented one still in (each entry's ``ready_any`` flag, which is the
former ``ready`` without the presented term) and gives each rank's best three, and the presented entry, where it is
one of them, is dropped at the end of the cycle: the first candidate is the second best when the best is the
presented entry, and the second candidate is the third best when either of the two before it is. Within a rank the
order is total (row hits first, then oldest), so the best two of the others are exactly the best two that the
former selection gave, and the candidates, their fields, indices, valid flags and the first candidate's row hit,
from which the rank order is formed, are unchanged in every cycle. The presented flags now reach only the last
two-way choices. The plan's statement of the candidate cycle and the table's model are unchanged, since the change
is one of structure only. An assertion states that no candidate is the entry presented in the candidate cycle; it
was seen to fail in every run of ``make bench`` on a broken copy of the RTL that never drops the best entry.

Cost: a third selection output (a count to three in each entry's beaten tree) and a third field multiplexer per
rank.

Function checks: ``signoff run signoff/gse.toml --only lock,design,bench,coverage,mutants`` on this RTL (run
rev55-function) passes every selected check: design 14 items, bench 16 items, coverage 99.79% of lines and 99.69%
of branches, mutants 28 of 30 (27 caught, 1 hung; 4 proved equivalent) and 20 of 20 in control (19 caught, 1 hung),
with the same two survivors (write_path.sv:118 and apb_regs_counter.sv:17). The bench figures are unchanged. Synthesis
(gse-synth-9): 150,613 cells, coalescer 60,622 (55,563); the outline stays 309.7 by 196.6 um, since the core's
height is set by the register-file column on the macro grid, and the starting utilization is 51.6% (50.7% before).

Change after the candidate cycle: the rotator's select copies
-------------------------------------------------------------

The reason is the second setup group of gse-groute-21: 202 endpoints from ``u_addr_gen.offset`` into ``s_data``
(worst -92.5 ps) and 107 into ``beat`` (-62.5 ps). The burst offset selects all 512 bits in each of the rotator's
three stages and again in the burst word choice, so each of its three bits drove about 1,000 multiplexer selects
through buffer trees. Each burst word's multiplexers now read their own copy of the offset, loaded with it under a
clock gate of its own (the separate gated clocks also keep synthesis from merging the copies: gse-synth-10 keeps
all 24 copy flops). An assertion states that every copy equals the offset; it was seen to fail in every run of
``make bench`` on a broken copy of the RTL that loads one copy with its lowest bit inverted. No cycle behaviour
changes.

Function checks (run rev56-function, ``-j 2``): every selected check passes, design 14, bench 16, coverage 99.79%
and 99.69%, mutants 28 of 30 (27 caught, 1 hung; 4 equivalent) and 20 of 20 in control, with the same two
survivors. Synthesis (gse-synth-10): 151,325 cells (addr_gen 9,834, was 9,763). This change has not been through
the flow.
