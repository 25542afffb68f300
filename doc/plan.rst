Plan
====

Fredonia-GSE is the gather-scatter engine of the near-memory DIMM buffer chip. The host sends descriptors over a
128-bit link. The engine turns each one into 8-byte element addresses, merges elements that share an open row and
a 64-byte burst, and issues column requests to the DDR5 controller. Gathered words are packed into dense 64-byte
lines for the host, and scattered words are merged into a write-combine buffer and written back as whole bursts.
Every word in DRAM carries a SEC-DED (72,64) code. The ports, registers and outcomes are specified in the interface
specification, and the units with their signals in the microarchitecture note. This plan derives the sizes and
budgets behind them.

The descriptor kinds, the interleave order, the open-row policy and the memory-side index fetch follow
"Performance Evaluation of an Extended Memory with Gather Functions", sections 4.1, 4.2, 6.1.3 and 7.5.

The block is closed on ASAP7 for the long-life grade at 800 MHz. It is built flat, as one level ``gse`` with top
module ``gse``, because its widest buses and its selector loop cross the die, and a partition would add abstracts
and budgets without removing a timing problem. We planned about 50,000 placed standard cells and nine SRAM macros
of the kit. The first synthesis gave about 124,000 cells at ``LANES`` 2 and 145,000 at ``LANES`` 4, about 25,000 of
them flops, with the function unchanged (trial synthesis record in runs/). ``LANES`` is therefore 2, the setting
nearest the estimate, and every size below is derived from that netlist.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - unit
     - function
     - storage
   * - ``host_if``
     - host link port registers, skid buffers, completion port
     - flops
   * - ``desc_queue``
     - eight descriptors, start rules, completions in order
     - flops
   * - ``addr_gen``
     - ``LANES`` element addresses per cycle, burst bundles of contiguous descriptors, slot and word of each
       gather element, frontier
     - flops
   * - ``index_fetch``
     - index lists fetched ahead into a ring of 32 bursts (512 indices)
     - one fakeram7_64x256
   * - ``coalescer``
     - 32-entry row-hit table with a two-cycle merge, recent-bank list of 16, split rank selector, 128 gather
       tags, request port
     - two fakeregfile_128x64 (element positions, line slots)
   * - ``read_path``
     - ``mc_rd`` port, eight decoders, tag lookup, dispatch
     - flops
   * - ``assembly``
     - 64 dense-line slots, lines in order, error flag per slot
     - four fakeregfile_128x64, one per bank
   * - ``wcb``
     - 64 fully associative lines, merge register, read-merge-rewrite
     - two fakeram7_64x256 (words 0 to 3, 4 to 7)
   * - ``write_path``
     - eight encoders, four-line staging, ``mc_wr`` port
     - flops
   * - ``apb_regs``
     - APB3 side in ``apb_clk``, registers and counters in ``core_clk``
     - flops

A gather flows from ``desc_queue`` through ``addr_gen`` (and ``index_fetch`` for VLI) into the row-hit table. The
rank selector presents one request per cycle. At the grant the entry takes a tag, and its element positions and
slots are written into the metadata register files at the tag's address. The returned burst is decoded, its
metadata read, and its words written into the assembly banks. A line leaves when it holds all its words and every
earlier line has left.

A scatter pairs each element with its word of the ``host_wr`` line. Elements collect in the merge register of the
write-combine buffer. A line that the merge completes goes to the write staging at once. A partial line stays in
the buffer until it is evicted or the descriptor ends, and is then read from DRAM, merged and written whole.

Contiguous descriptors (VL and VS, and VLS or VSS with a stride of 8 bytes) take a burst path. ``addr_gen`` emits
one bundle per cycle with the run of up to eight consecutive elements that fall in one burst. A gather bundle fills
a new table entry in one cycle, and that entry is complete and offered at once. A scatter bundle fills the merge
register, so a whole burst reaches the write staging without a macro cycle. Strided and indexed descriptors keep
the ``LANES`` element lanes.

Throughput and latency
----------------------

The sustained rates follow from the narrowest resource on each path. They hold with a controller that grants every
request and returns each read without stalls within 100 cycles of its grant, and they are given at ``LANES`` 2.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - figure
     - limiting resource
     - per cycle
     - per kcycle
   * - gather elements (16-byte stride, four elements to a burst)
     - ``LANES`` element lanes
     - 2
     - 2000
   * - dense lines (contiguous gather, aligned or at a word offset)
     - four assembly banks reading one word each, so eight words take two cycles, while the burst path brings a
       whole burst per cycle
     - 0.5
     - 500
   * - column requests (64-byte stride)
     - one pick per cycle in the rank selector
     - 1
     - 1000
   * - write-combine merges (contiguous scatter)
     - one write granted every two cycles, while the burst path fills a line per bundle and completed lines
       bypass the macros
     - 0.5
     - 500

The element rate of strided descriptors follows the lanes, 1000 per kcycle for each of at most four, because every
gather element goes into a dense line and dense lines leave at most one every two cycles. Indexed descriptors reach
it at two lanes, and above two lanes they can be slower, because the index ring has a single port. Eight
elements at two per cycle would take four cycles, so a dense line and a merge every two cycles need the burst path,
and with it these two rates do not depend on ``LANES``.

The write-combine macros are single-port and have no bit mask, so their budget is counted per line. A contiguous
scatter uses no macro cycle. A random scatter costs a read and a write per merge into a line held in the macros,
and an eviction costs one read, so it merges one line every two cycles at best.

A read returned on ``mc_rd`` reaches the ``host_rd`` output register in nine cycles, against the limit of ten in
the interface specification. The count starts at the later of the acceptance of the line's last word at
``mc_rd`` and the delivery of the line before it, and cycles with ``host_rd_ready`` low are not counted.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 1
     - ``mc_rd`` port register
   * - 2
     - eight decoders and the tag lookup
   * - 3
     - metadata read
   * - 4, 5
     - bank writes, at most four words per cycle and one per bank
   * - 6
     - slot completion at the head of the line order
   * - 7, 8
     - line read, four words per cycle
   * - 9
     - ``host_rd`` output register

Two bank-write cycles are enough because an entry holds at most two elements per assembly bank, and a burst of eight
consecutive elements uses each bank exactly twice. Word ``j`` of every slot lies in bank ``j mod 4`` (see the
section on the protocol models for why the slot number no longer enters the bank). ``mc_rd_ready`` falls when the
bank-write cycles owed by accepted bursts, counting two for every gather burst, would exceed five, so a line still
leaves within 10 cycles when the bursts return in reverse order. A register stage added on this path must come out
of the nine cycles, because 10 is the limit, not a target.

The count starts at acceptance. A burst that the engine holds off with ``mc_rd_ready`` waits at the port first, and
at the dense-line rate, with one burst accepted every two cycles, that wait is one cycle. Counted from the first
cycle in which the burst is presented, such a line takes 11 cycles. The testbench reports both counts, and only
the first is held to the limit.

Ordering inside the engine
--------------------------

The outcomes where requests meet on one address are given in the interface specification, section Ordering and
collisions. The engine keeps them with these internal rules, which the models check.

- The start rules of ``desc_queue`` (direction changes and indexed descriptors wait for completions).
- A scatter's elements enter the write-combine buffer only after the previous scatter's lines have left it.
- An element waits while its burst is being read for a merge, or while a write of its burst is staged and not yet
  granted.
- Write data leaves in grant order, and the staging requests its lines in order.
- No request is offered while an older request for the same burst waits and either of the two is a write or a
  read-merge-rewrite read. A request that stands in for a refused one therefore never overtakes an older write to
  its line, and the controller's grant order for one address keeps the data order.
- A granted request is never presented again. The candidates leave out the entry presented in their cycle, the
  pick passes over the entry that the previous cycle picked, and the second candidate stands in only when it
  passes the same tests.
- The presented entry is closed to merges. An element for its burst opens a new entry. The write cycle of the
  merge checks each element again against its entry as registered at the start of that cycle, counting the
  elements merged since the lookup, so an entry never exceeds eight elements or two in one assembly bank.
- An entry is held from issue while its burst equals the frontier, the burst of the oldest element that the table
  has not yet taken, as long as that element's descriptor is strided and not on the burst path. An entry that is
  full or has turned an element away is offered whatever the hold, so that a stride of 0 cannot fill the table with
  entries that wait for each other. The hold drops while ``addr_gen`` waits for an assembly slot, and held entries
  are offered while the table refuses a bundle. Entries of the burst path are complete when written and are never
  held.
- A gather tag is taken at the grant. The pick for the granted case needs a second free tag, so that the entry
  presented next still finds one.

Clocking
--------

``core_clk`` enters at the bottom-left corner from the PHY clock generator. The coalescer's metadata register
files and the assembly banks sit at the right edge, the far side from the entry, so the tree first runs to the die
centre. It has three parts:

- a trunk from the entry along M6 and M7 to a root at the die centre,
- a two-level H-tree on M6 and M7 from the root through a branch inverter on each side and a quadrant inverter to
  24 taps, each a placed inverter at the mean place of the cells it serves,
- below each tap, exactly two levels of our own placed buffers (upper and lower, BUFx16f) above the cells that clock
  the registers: the gate copies, a BUFx12f leaf buffer for each group of registers without a gate, and a buffer for
  each SRAM clock pin.

Clock buffers and clock gates are SLVT. Clock gates serve groups of 16 flops or more in the RTL. The tree stage
splits each gate into copies of ICGx8DC placed among their registers, so that the gates sit at the level of the
leaf buffers and gated and free registers have the same depth. Each SRAM clock pin gets its own buffer on the
register tree. A lower buffer drives at most 40 fF of clock pins within 50 um, an upper buffer at most six lower
buffers and a tap at most 120 clocking cells, so gated and free registers lie at the same depth. What remains is
balanced with delay cells in front of upper and lower buffers only, never in front of a gate or a leaf buffer,
because every delay cell adds a clock net above the leaves that must reach M6 and M7. Skew is held to 80 ps over all registers and macro clock
pins.

Budget
~~~~~~

The insertion cap of 350 ps at SS with the grade is split at the output of the tap inverters. The tree stage reports the three parts for the latest and for the
earliest register.

.. list-table::
   :header-rows: 1
   :widths: 16 40 20 12 12

   * - part
     - path
     - length
     - estimate
     - budget
   * - entry to the taps
     - clock port, four trunk inverters (the last is the root), a branch inverter, a tap inverter
     - trunk about 222 um, H-tree about 110 to 120 um
     - 150 ps
     - 190 ps
   * - below the taps
     - two buffer levels, the gate copy, leaf wires
     - one tap's region
     - 100 ps
     - 130 ps
   * - margin
     -
     -
     -
     - 30 ps
   * - insertion
     - latest register
     -
     - 250 ps
     - 350 ps
   * - skew
     - all registers and macro clock pins
     -
     -
     - 80 ps

The estimates come from the kit's SS Liberty (SLVT) and the platform's layer RC, with the grade's late derate of
1.113 on cells and 1.05 on nets, over placement distances:

- The first trunk inverter stands 1 um inside the core's lower-left corner, and the root at the core centre, so the
  trunk is about 222 um long in Manhattan distance. Three stages of about 74 um between four CKINVDCx20 inverters
  carry it to the root.
- At 0.16 um an M6 wire has a fifth of the resistance of the single width (about 2.4 against 11.9 Ohm/um) and,
  taken as an assumption, half as much capacitance again (about 0.26 fF/um). A CKINVDCx20 driving 74 um of it and
  the next inverter (about 31 fF) takes about 16 ps, and the wire about 4 ps, or 22 ps with the derate. The three
  trunk stages take about 67 ps, and the port and the first inverter's input a few more.
- The root drives the two branch inverters, 70 um to the west and 59 um to the east (about 30 ps). A branch
  inverter drives two or three arms of about 50 um to its taps (about 26 ps), and a tap inverter the first level of
  its tree (about 20 ps). This gives about 150 ps at the tap outputs. The remaining 40 ps cover detours of the
  routed trunk and taps that stand away from their quadrant's centre.
- Below a tap, a buffer level (BUFx16f into 30 to 40 fF) takes 30 to 34 ps with the derate, and an ICGx8DC copy
  into its registers about 28 ps. Two levels, the gate and about 8 ps of leaf wire come to about 100 ps.

At the single width the same figures give about 135 ps for the trunk and 51 ps for the H-tree, against the 125 ps
and 51 ps measured on the first trees of the first pass, so we take them as good to about 10 ps per part.

The trunk and H-tree nets get a rule of 0.16 um width with double spacing, because the kit's width table on M6
and M7 allows 0.032 um and then 0.16 um, and at 0.16 um the stage delay lies in the cells. Their inverters are
placed at the stage points before the rest of the tree is built. The global router demotes such nets where they meet
congestion and starts its congestion passes again, so it routes them without the rule on straight guides, and the
rule is put back for detailed routing, which draws them at 0.16 um.

The number of taps follows from the depth rule. A BUFx16f drives about eight loads within the 60 ps clock
transition (into 60 fF it gives 50 ps at SS), and the clock tree builder of the first passes clustered the gates
by four to six and went three to five levels deep. Our own two levels below each tap take a lower buffer for at
most 40 fF of clock pins and an upper buffer for six lower ones, so 24 taps serve the revised RTL's 1,641 gate
copies, 559 leaf buffers and 15 SRAM clock pins (runs/gse-clock-tree52.rst). Gates that share an enable are merged where their enables allow it, and the tree
stage makes each copy serve as many registers as its load and spread allow. Fewer, larger gates leave fewer nets
above the leaves.

The first plan gave 310 ps (120 ps trunk, 70 ps H-tree, 120 ps leaves). It stays here only as history, and no
check uses it. The first full pass missed the cap at 484.6 ps routed, with the earliest register at 407.0 ps
(gse-final-8). Three causes were measured:

- The core was built at 40% instead of 52%, about 14% wider and taller, and its farthest register lay about
  520 um from the entry in Manhattan distance, against about 455 um at 52%.
- The trunk's wide rule was not applied at first, so 85 um stages of single-width M6 (about 1 kOhm each) set the
  trunk's delay.
- The trees below the taps were five buffers deep, because the tree builder clustered the gate copies by four.

Clock layers
~~~~~~~~~~~~

Every clock net above the leaves, from the clock port to the last buffer or gate that drives registers or macro
clock pins, is routed on M6 and M7. Every ASAP7 cell pin is on M1, so such a net meets the rule when its wire lies
on M6 and M7 apart from the via stack at each of its pins. The clock-layer report lists, for every net, its wire on
each layer and its longest piece below M6. It counts a piece below M6 as part of a via stack only when its far end
lies within the stack's reach of a pin of the net, and any other wire below M6 fails the net. The reach follows
from the kit's rules for a stack from an M1 pin up to M6:

- The stack lands on M2 to M5. Each landing holds the via below and the via above and meets the layer's minimum
  area, which at minimum width sets its length: 0.000666 um2 / 0.018 um = 0.037 um on M2 and M3, and 0.002 um2 /
  0.024 um = 0.084 um on M4 and M5, rounded up to the 0.001 um grid.
- The default via pads (0.028 to 0.054 um long) and the line-end enclosure of V3 and V5 (0.024 um past each end of
  the cut) fit inside those lengths, so no landing needs to be longer.
- A via may stand anywhere on the landing below it, so the stack can drift from its pin by the sum of the landings
  under it. The reach is 0.037 um on M2, 0.074 um on M3, 0.158 um on M4 and 0.242 um on M5.

The first pass failed on pieces of up to about a micron on M2 to M5 beside the buffers' pins. Under this rule those
pieces still fail, so the router's access to the pins of the clock buffers and gates must stay inside the stack.
Every balancing delay cell adds a net above the leaves with two such stacks, which is a further reason to keep the
tree shallow and the delay chains short.

``apb_clk`` (100 MHz) is asynchronous and serves only the APB side of ``apb_regs`` at the left edge. Its tree is
small and local, and its nets are on M6 and M7 above the leaves like those of ``core_clk``.

Resets and modes
----------------

Each reset input goes only into its own synchronizer, three stages in ``core_clk`` and two in ``apb_clk``. Every
other flop resets synchronously, because ASAP7's scan flops have no asynchronous pins. The clocks must therefore run
during reset, and every clock gate opens while its domain is in reset. The ready and valid output registers use
``port_rst_n``, which asserts one cycle before the rest of the domain and releases with it, so no port accepts a
beat while the logic behind it is in reset. The port reset is the synchronizer's last stage, and the domain reset a
flop after it, so that no logic but the next stage reads an earlier stage.

The core side of the APB handshake (its request synchronizer, acknowledge and held data) is reset only by
``apb_rst_n`` synchronized into ``core_clk``. It keeps running through a core reset and answers each request with an
error bit while the core is in reset. Synchronizers into ``core_clk`` have three stages for the ten-year life, and
those into ``apb_clk`` two.

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, ``scan_mode`` holds the
internal resets inactive and opens every clock gate, and ``scan_en`` selects the scan path.

Scan
----

The flops are stitched into 12 chains by location, with no chain crossing a clock domain and none ending on the
first stage of a synchronizer. The APB side of ``apb_regs`` forms one chain in ``apb_clk``. The other eleven are in
``core_clk`` and are balanced. The plan counted about 1,450 flops each for 16,000 flops. The netlist at LANES 2 has
25,036, so the chains hold 2,271 or 2,272 flops and one pattern shifts in about 2,272 cycles (22.7 us at 100 MHz).
Stitching by location keeps the scan wires short, and hold at FF in ``shift`` is repaired by the flow like any
other hold path.

Grade and constraints
---------------------

The grade script applies the long-life grade over the installed kit and edits no kit file. The kit's decks apply
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - SS
     - FF
   * - cell delay, late
     - 1.05 x 1.06 = 1.113 (OCV and end-of-life aging)
     - 1.05
   * - cell delay, early
     - 0.95
     - 0.95
   * - nets
     - 0.95 and 1.05
     - 0.95 and 1.05
   * - SRAM arcs (typical views only)
     - a further 1.10 late and 0.90 early
     - a further 1.10 late and 0.90 early
   * - transition limit
     - 60 ps on clock nets, 100 ps on data nets
     - the same
   * - clock trunk layers
     - M6 and M7
     - M6 and M7

The aged late derate only makes hold at SS harder, so the SS hold check with it also covers fresh SS hold. Timing
figures of paths through the SRAMs rest on typical-only views and are estimates.

The port budgets are counted from the mean clock arrival at the port registers. With 40 ps of setup uncertainty
they leave the following time inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - ports
     - edge
     - outside (in and out)
     - inside
   * - ``mc_*``
     - bottom
     - 500 ps
     - 710 ps
   * - ``host_*``
     - top
     - 690 ps
     - 520 ps
   * - ``apb_p*``
     - left
     - 4 ns of 10 ns
     - 5.96 ns

Where the engine sends (``host_rd``, ``host_cpl``, ``mc_req``, ``mc_wr``), the incoming ready or grant drives the
load enable of the output register directly, because a registered copy would send a beat twice or lose one. These
are the only paths from an input port to a register enable. ``host_rd_ready`` fans out to 515 flops along the right
half of the top edge, which a three-level buffer tree reaches in well under its 520 ps. Such an output register is
an ungated flop with a hold multiplexer, and no input port reaches the enable of a clock gate: the skid buffers of
the receiving ports load on their registered ready, and an incoming valid goes only to a data multiplexer or a
plain flop. ``mc_req_grant`` only selects between two next states of the row-hit table and loads the request
register, both prepared from registers, so that its fanout fits in its 710 ps.

The SDCs are written per mode and arranged by clock and interface. The only planned exceptions are the APB
crossings (a maximum delay without clock latency and no hold check, since the data is held for the whole handshake)
and the raw reset inputs into their synchronizers. Every exception carries its reason and its proof.

Floorplan
---------

The die is a rectangle 1.6:1 wide at 52% starting utilization, counting standard cells, with every flop as the scan
flop it becomes, and macros over the core. The outline is derived from the first synthesis at ``LANES`` 2 (25,036
flops in about 123,400 cells).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - basis
     - area
   * - flops
     - 25,036 as SDFHx1 of 1.35 x 0.27 um
     - 9,126 um2
   * - other cells
     - about 98,300 cells of the netlist
     - 9,790 um2
   * - macros
     - 3 x 33.25 x 46.8 um and 6 x 8.36 x 33.6 um
     - 6,354 um2
   * - core at 52%
     - 25,270 um2 / 0.52
     - 48,600 um2
   * - core at 1.6:1
     - 174.3 x 278.9 um, rounded up to 81 steps of 2.16 um (the common period of rows and M4 tracks) and to the
       0.432 um macro grid: 175.0 x 280.4 um, 51.5% utilization
     - 49,070 um2
   * - die
     - the core and 4.32 um on each side (twice the 2.16 um period), for the pins: 183.6 x 289.0 um
     - 53,060 um2

The specification's die-area goal is 54,100 um2, about 2% above this die. Because the core height moves in steps of
2.16 um, the next step (core 177.1 x 283.4 um, die 54,248 um2) is already over the goal, so at 52% the netlist can
grow by only about 180 um2 of cells, or about 500 scan flops. The revision needs more registers than that. One stage
of the read data to the write-combine merge or to the index ring is about 530 flops, and the long routes below
plan three on each. The candidates of the split selector (two per rank with their request fields, bank and row)
and the enables registered beside their gates come on top. The goal is at risk unless the netlist gives back area
elsewhere.

The first full pass built the core at 40% instead (321.8 by 200.9 um, die 69,242 um2), because at 52% the
netlist carried 60.7% after the clock tree and its global route did not converge (gse-groute-1). That was a
symptom. The flow added about 74,000 cells between synthesis and the routed database, and closure at 52% starts
from what each stage inserted and why. The counts below are those of the eighth pass's rebuild, with the 7,080 tap
cells left out.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 32 30

   * - stage (run)
     - cells after
     - added
     - inserted
     - cure
   * - synthesis (gse-synth-4)
     - 123,195
     -
     -
     -
   * - placement (gse-place-11)
     - 164,262
     - 41,067
     - port buffers, electrical repair of slew, load and fanout (31,650 repair buffers in the first placement,
       gse-place-3), setup and hold repair
     - synthesis mapped for the 100 ps transition and the placed fanout, high-fanout control nets planned
   * - clock tree and balancing (gse-balance-11)
     - 172,129
     - 7,867
     - 1,646 gate copies, tree buffers, balancing delay cells, buffers on the copies' enable nets
     - taps for two levels, fewer and larger gates, enables registered beside their gates
   * - global route stage (gse-groute-15)
     - 187,884
     - 15,755
     - hold delay chains (13,864 cells) for the spread of the clock, repair before routing
     - the revised tree's smaller spread
   * - ECO (gse-eco-7)
     - 196,907
     - 9,023
     - 8,373 slew buffers (repair to 20% inside the limits), 718 hold buffers
     - a buffer row at each SRAM pin edge, no ECO cell on a macro's pin edge

The cures act where the cells arise:

- Synthesis maps for the 100 ps transition limit and for the fanout that the placed wires need, so that repair
  after placement adds few buffers.
- High-fanout control nets (scan enable with about 25,000 loads, synchronous resets, pointers and selects) are
  planned as buffer trees or replicated registers in the RTL or at synthesis.
- The output pins of each SRAM get their first buffers in a planned row at the pin edge. The ECO places no new cell
  on a macro's pin edge, where the eighth pass's ECO left its router markers.
- The congestion map of the 52% core is read before any change. In the die's middle the first pass routed nets at
  two to three times their half perimeter, and there the cause is fixed (bus crossings, pin density, the cell
  density of the coalescer), not the area.

::

   top:      host_wr (512 in)            host_desc, host_cpl          host_rd (512 out)
   +--------------------------------------------------------------------------------+
   | apb  |      scatter input,  |  descriptor queue, addr_gen | [ASM1]  line   [ASM3]|
   | scan |[WCB0] merge,         |  [IDX] index_fetch          | [ASM0] output  [ASM2]|
   |      |[WCB1] wcb control,   |                             | [MD0]  ECC     [MD1] |
   |      |       ECC encode     |  coalescer, rank selector   |        decode        |
   | clk> |       write staging  |  request registers          |   read registers     |
   +--------------------------------------------------------------------------------+
   bottom:   mc_wr (576 out)            mc_req, mc_rank_avail          mc_rd (576 in)

Every macro has its pins on its west edge, so its orientation sets the side it serves. Halos are 10 um, for pin
escape and the hold buffers that the macro inputs need. They are soft placement blockages, and rows stop 1.08 um
from each macro, so repair buffers can still land in a halo. Taps are inserted after the macros are placed, so that
rows are cut around them, and the kit's tap insertion puts a tap at both ends of every row, so rows beside macros
need no minimum length.

Placement goes by wire length. The placer's timing-driven mode stayed in its first timing iteration for over 15
minutes on the full netlist, so timing is repaired after the electrical repair instead. The flow holds ``scan_en``
and ``scan_mode`` low while it repairs setup, as sign-off does in the functional mode, and frees them for hold
repair, so that shift paths are repaired too.

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 10 36

   * - macros
     - master
     - orient.
     - pins
     - place (core coordinates, estimates)
   * - WCB0, WCB1
     - fakeram7_64x256
     - MY
     - east
     - left column at x 16.0 um, stacked about 10 um apart and centred (y 36.7 to 139.7 um), WCB0 above
   * - IDX
     - fakeram7_64x256
     - R0
     - west
     - centred at x 123.6 um, against the top edge at the least gap (top 5 um below the core edge)
   * - MD0, ASM0, ASM1
     - fakeregfile_128x64
     - MY
     - east
     - west column at x 211.2 um, bottom to top at y 28.1, 71.3 and 114.5 um (120 um tall)
   * - MD1, ASM2, ASM3
     - fakeregfile_128x64
     - R0
     - west
     - east column at x 271.7 um, at the same heights

The two register-file columns face a channel of 52 um between macro edges, 32 um of rows between the halos, which
carries the read path from ``mc_rd`` up to ``host_rd``. The strip of 16 um left of the write-combine column holds
``apb_regs``, the scan ports and the clock entry. With its centre at 0.64 of the core height, the index buffer left
a channel above it that the nets crossing the die from east to west crowded (gse-groute-13), so it stands against
the top edge and those nets pass below it.

.. list-table::
   :header-rows: 1
   :widths: 12 62 10 16

   * - edge
     - ports
     - pins
     - layers
   * - top
     - ``host_wr`` left half, ``host_desc`` and ``host_cpl`` centre, ``host_rd`` right half
     - 1,178
     - M5, M7
   * - bottom
     - ``mc_wr`` left half, ``mc_req`` and ``mc_rank_avail`` centre, ``mc_rd`` right half
     - 1,210
     - M5, M7
   * - left
     - APB, scan, ``core_rst_n``
     - 110
     - M4, M6
   * - corner
     - ``core_clk`` at the bottom-left
     - 1
     - M7

The densest group is ``mc_rd`` (586 pins on the right half of the bottom edge), about 0.38 um per pin on each of
two layers, which is eight M5 or six M7 tracks.

Signals use M1 to M7, M8 and M9 carry power. The 576-bit buses cross from the bottom edge through ECC and the SRAMs
to the top edge under the derate and the 100 ps transition limit, with a register stage about every 60 um of their
path. A flop cannot drive such a net itself (a DFFHQNx1 gives 142 ps of transition into 11.5 fF at SS), so each bit
leaves its register through a BUFx4. 60 um of M5 is 1.16 kOhm and 10.3 fF, which a BUFx4 (LVT) drives in about
50 ps with the late derate and a transition near 45 ps. At 120 um the transition comes to about 85 ps, too close to
the limit, and every bit would need a repeater, which is why the stages stay at about 60 um.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bus
     - register stages from the port
   * - read
     - ``mc_rd`` port register at the bottom edge, decode register in the channel at about 60 um, assembly banks
       (75 to 152 um), ``host_rd`` output register at the top edge
   * - read to the write-combine merge
     - decode register, three stages about 55 um apart on the way west, merge pipeline east of the write-combine
       macros
   * - read to the index ring
     - decode register, three stages about 55 um apart on the way west and up, ring write at the index buffer's
       west pin edge
   * - write
     - ``host_wr`` port register at the top edge, merge register at about 100 um, write-combine macros, staging
       register at about 40 um, ``mc_wr`` output register at the bottom edge

The decode register stands in the channel at about (245, 60) um of the core. The merge logic east of the
write-combine macros lies at about (60, 88) um and the index buffer's west pin edge at about (124, 146) um, each
about 210 um away in Manhattan distance. At stages of about 55 um each route gets three added register stages,
which the merge pipeline and the index ring count. The path to the assembly banks gets none, because it is held to
the read-to-line limit.

The staging select of ``mc_wr_data`` chooses one of four staged lines for 576 bits. It is registered one-hot and
kept as one copy per 72-bit codeword, eight copies. The ``mc_wr`` pins span about 140 um of the bottom edge, so
each copy drives 72 multiplexer bits within about 18 um.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M1, M2
     - standard cell rails
   * - M5
     - straps over the macros, which have their supply pins on M4 (each net at 1.08 um pitch over the register
       files and 4.32 um over the SRAMs), and straps across the core at 10.8 um pitch
   * - M8, M9
     - mesh over the whole block, each net at 10.8 um pitch, with the feed points on M9

The M5 straps across the core carry the rails up to the mesh. A register file is 8.36 um wide: at 4.32 um two
straps of each net crossed it, and its current ran along up to 10 um of 0.12 um M5 (about 3.9 Ohm/um) to an M8
strap 21.6 um away from the next, which dropped 6.62% (run gse-signoff-3). The straps over the register files and
the mesh were made denser for that, and the drop came to 1.47% on VDD and 1.50% on VSS (run gse-signoff-4, on the
40% core). The 52% core carries about the same power on 76% of the area, so its drop is measured again. Via stacks
from the M2 rails straight to M9 would short the M8 strap of the other net above them, so the grid generator
rejects them.

Static IR drop must stay within 3% per rail at the workload's power, with 2.5 mW added for each SRAM macro. At the
typical corner's 0.70 V this is 21 mV on VDD and 21 mV on VSS. The nine macros add 22.5 mW, about 32 mA. The cell
power comes from the workload run on the routed netlist, and the mesh pitch is set from that run. The block is fed
only at its feed points on M9, at the chip's bump pitch, which the integration notes give. The drop between the
bumps and those points belongs to the chip, and adds to ours.

Verification
------------

The interface specification and a SystemVerilog reference model come before the RTL. The top-level testbench is
self-checking and is written from the specification by another author than the RTL's. Its runs are listed below.
Every run checks each line against the read-to-line bound.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``workload``
     - sustained figures, counted over the middle 80% of the events of each phase: ``gather_elements_per_kcycle``
       (16-byte stride gather, four elements to a burst, 1000 per lane, 2000 at ``LANES`` 2),
       ``dense_lines_per_kcycle`` (contiguous gather, aligned and at a word offset, 500),
       ``column_requests_per_kcycle`` (64-byte stride, 1000), ``wc_merges_per_kcycle`` (contiguous scatter, 500),
       ``read_to_line_cycles`` (worst over the run, counted from acceptance at ``mc_rd``, at most 10) and
       ``read_to_line_from_presentation_cycles`` (the same count from the first cycle a burst is presented,
       reported only). It also gives the activity for power.
   * - ``gathers``
     - contiguous, strided (stride 0, negative, 64-byte), indexed with repeated indices, counts not a multiple of
       8, unaligned
   * - ``scatters``
     - full lines, partial lines through read-merge-rewrite, random scatter, duplicates (later wins)
   * - ``stalls``
     - random ready and grant on every channel, stolen ranks, each beat exactly once
   * - ``ecc``
     - single and double errors in gather data, index lines and partial-line reads, poison read back
   * - ``order``
     - scatter then gather on one array, contiguous scatter then indexed scatter and indexed gather on an index
       array, a 64-byte stride gather in one rank with a grant in every cycle (each tag granted once); the pick
       order in two ranks: twelve one-burst gathers, all row misses, granted one at a time from settled state,
       each grant to the oldest read left, also when younger reads take the entries of older ones
   * - ``core_reset``, ``apb_reset``
     - each reset alone in mid-traffic, no port accepting in reset, an access in the first cycle after each
       reset ends; a core reset while ungranted gather reads fill the row-hit table, after which no request is
       presented until a new descriptor comes
   * - ``apb``
     - registers, ``HALT``, counters, unmapped address
   * - ``latency``
     - 8 x 8 transpose index list, a stolen rank delaying one element
   * - ``random``
     - mixed descriptors with seeds

Sign-off is ``signoff run`` on the block's configuration, in both modes at SS and FF. Our own scripts cover the
rest: utilization and the floorplan targets, clock insertion and skew, the SLVT share (at most 25% of cells), the
clock trunk layers, a scan shift simulation through every chain, and a four-state reset simulation in which no
control output is unknown after reset. Two Murphi models cover the protocol and the table pipeline (``make
model``, outside CI).

Protocol models
---------------

The ordering of requests at the controller and the table pipeline that reads and writes the row-hit state are the
engine's main hazards, so both are model-checked. ``make model`` builds each model with rumur
(Debian package rumur), compiles it with ``cc -O2 -mcx16`` and runs it on four threads. ``make model-faults`` turns
off each rule below in a copy of its model and requires a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 18 42 16 12 12

   * - model
     - size
     - states
     - time
     - result
   * - ``gse_protocol``
     - one burst of two words, four descriptors, two gather tags, two staged writes, one write-combine line, one
       core reset
     - 3,355,139
     - about 60 s
     - no error
   * - ``gse_table``
     - two entries, two lanes, two gather tags, four bursts in two ranks, four elements in two descriptors, two
       staged writes or merge reads, two slots of two words
     - 1,202,973
     - 97 to 127 s
     - no error

The message model (``gse_protocol``) has the host, the descriptor queue, the address generator, the table entries,
the gather tags, the index fetch, one write-combine line, the write staging and a controller. The controller keeps
grant order for two requests to one address when one of them is a write, lets two reads pass each other, serves a
write only with its data, and returns read data in any order. The selector may grant any candidate at any time,
which covers stolen ranks, refused grants and replaced requests, so no property rests on the priority of the
auxiliary sources. A message that the receiving state does not expect is an error. The model checks that every
gather and index fetch reads the data of its point in program order, that the memory holds the program's data once
the engine is idle, that write data pairs with its write in grant order, that every tag and read is held in one
place, and that every run can finish.

The table model (``gse_table``) follows the split rank selection and the two-cycle merge cycle by cycle, with only
the stalls and bypasses that this plan states. It fires one rule per cycle, with the grant, the registered rank
vector and a read return as inputs. It has the row-hit table with its ages and row-hit bits, a recent-bank list,
the registered candidates of each rank with the pass-over tests and the stand-in, the fixed choice among the ranks,
staged writes and merge reads that reach the table in program order, tag allocation at the grant with release one
cycle after the return, the frontier hold with its exceptions, the lookup and write cycles of the merge with the
check in the write cycle, and the assembly slots with lines leaving in order. It checks that every element is in
exactly one place and receives its own burst's word exactly once, that no request or tag is granted twice, that
no request is granted ahead of an older write or merge read of its burst, the entry limits, that lines leave in
order with all their words, and that every run can finish.

The model before the revision (two precomputed picks, a one-cycle merge, no writes) reached 1,912,707 states in
about 95 s with no error. The revised model needed one rule that the revised plan does not restate: the release of
a held entry when the table refuses a bundle (R15). Without it the split merge deadlocks, because an element looked
up in the cycle in which the bundle ahead of it opens an entry for its burst misses that entry and needs a new one.
With five elements the model ran past seven minutes (about 4.3 million states, the liveness pass unfinished), so it
holds four. ``make model-faults`` gives a counterexample for each of its rules turned off (SKIP_PRESENTED,
PASS_OVER_PICK, STAND_IN_TESTED, WRITE_ORDER, RECHECK_OPEN, RECHECK_COUNT, TAG_AFTER_GRANT, DROP_ON_SLOT_WAIT and
OFFER_WHEN_REFUSED). Four flags pass either way at this size (OFFER_FULL_OR_TURNED, the stride-0 exception;
PASS_OVER_OPENED_BANK; HOLD_EQUAL; BANK_BY_SLOT), so the model shows nothing about them. The stride-0 exception
never decides liveness while the R15 release stands.

The model was written to this plan, and the RTL of the revision made other choices in three places: it orders the
ranks in a rotating order where the model takes the lowest available rank first, it keeps writes and merge reads
in the auxiliary sources in program order where the model puts them in the table under the write-order rule, and
its lookup takes the entry that the bundle ahead is opening (R30), which the model leaves out. The model therefore
checks the plan's pipeline, not the RTL's, in those places, and the testbench cases of R22 to R24 and R30 cover the
RTL. A lone request that is not granted comes back every third cycle in the model, since it is passed over as the
previous pick and then missing from the candidates.

What the models leave out:

- ``gse_protocol`` holds one burst, so it does not reorder requests to different addresses, which the controller's
  rules leave independent. Each gather makes one request, a scatter has at most two elements, and index values
  are not used to form addresses (an index fetch is only checked for fresh data). ECC marks, ``HALT`` and APB are
  not modelled.
- ``gse_table`` is scaled down. It holds four elements in two descriptors. An entry holds two elements with at most one per assembly bank, lines have two
  words and there are two assembly banks. Contiguous and strided descriptors ascend through the four bursts, and
  descending strides, the mirror case, are not modelled separately. The recent-bank list holds one bank. Staged
  writes and merge reads stand in the table as entries of a scatter ahead of the gathers, where the RTL keeps them
  in the auxiliary sources. The model thus lets a write stand in for an older one, which the RTL's in-order source
  never does, and the write-order rule has to prevent it. Index reads are left out, since their grants look to the
  table like refused grants. The burst path is not modelled, because its entries are complete when written and
  never merge or wait for the frontier. The read path is one cycle long and ``host_rd`` is always ready.
- The first table model chose the burst of every element inside the cycle rule and kept the rank vector as a
  register. It ran past five minutes and was cut down to the form above.

What the models found, and what we decided:

.. list-table::
   :header-rows: 1
   :widths: 5 47 48

   * - id
     - finding
     - decision
   * - M1
     - A scatter writes a whole burst, whose write waits in the staging. The next scatter writes one word of the
       same burst, and its merge read is granted before the staged write. It reads the old burst and writes the old
       words back over the first scatter's data (``gse_protocol``, invariant on memory).
     - An element waits while a write of its burst is staged and not granted, not only while the burst is in
       read-merge-rewrite. The controller's grant order then puts the merge read after the write.
   * - M2
     - A core reset while the controller still holds a granted read or a write without its data leaves a request
       that the engine no longer owns (``gse_protocol``, ownership invariants). Such a read can later meet a
       reissued tag and be taken as its data, and such a write takes the first write data after the reset.
     - The controller must abandon, in reset, the engine's granted reads with their data and its granted writes
       without data. The integration notes state it. ``DROPPED`` catches only a stray beat whose tag is not
       reissued.
   * - M3
     - ``addr_gen`` waits for an assembly slot while the frontier holds an entry that carries an element of the
       oldest open line. The line never completes and the slot never frees (``gse_table``, liveness).
     - The hold drops while ``addr_gen`` waits for a slot, as the contract already states.
   * - M4
     - The table holds only held entries that cannot take the next element, and the bundle needs a new entry. The
       bundle waits, the frontier cannot move, and nothing is offered (``gse_table``, liveness). At full size this
       happens when an indexed gather puts every fourth element on one burst whose rank is stolen, filling the
       table with entries of two elements in one bank, and a contiguous gather then starts on that burst.
     - Held entries are offered while the table refuses a bundle. The hold compares the entry's burst for equality
       with the frontier, so ``hold_down`` is not needed. A compare for "not yet past" is also free of deadlock
       with this rule, but it holds entries of earlier descriptors for no gain.
   * - M5
     - The presented entry is granted and takes the last free tag. The pick for the granted case had seen one free
       tag and presents another entry, whose grant in the next cycle finds none (``gse_table``, error at the
       grant).
     - The pick for the granted case requires two free tags when the presented request is a gather. Tags released
       in the same cycle are not counted.
   * - M6
     - With the bank of word ``j`` of slot ``s`` at ``(j + s) mod 4``, an unaligned contiguous burst covers words
       ``k`` to 7 of one line and 0 to ``k - 1`` of the next. For ``k`` other than 0 and 4 three of its words fall
       in one bank, so the eighth element opens a second entry and every burst is requested twice. This breaks the
       promise of one request per burst for unaligned contiguous gathers (found while scaling the bank rule for
       ``gse_table``, and checked by enumerating all offsets).
     - Word ``j`` of every slot lies in bank ``j mod 4``. Any eight consecutive elements then use each bank twice.
       Words of different lines at one position now share a bank, so a column pattern such as an 8 x 8 transpose
       takes four requests per burst instead of one. The request count of indexed gathers is free in the
       specification, and latency is unchanged.
   * - M7
     - Read data presented in the cycle of its own grant would meet a tag whose outstanding flag and metadata are
       written only in the next cycle (from the contract's timing, assumed by ``gse_table``).
     - The controller presents read data no earlier than the cycle after the grant. The integration notes state
       it.

Other choices that the models fix:

- The frontier is the burst of the oldest element that the table has not yet taken, which may still sit in the
  bundle register or in the write cycle of the merge, and it belongs to that element's descriptor.
- The row-hit bit of an entry opened in the cycle of a grant to its bank is taken from the list before the grant,
  and may stay stale until the next grant to that bank. Only the pick order depends on it.
- The candidates rank the row-hit bits as they stand in the registers, and the update for a grant, written at the
  end of the same cycle, counts from the next candidates on. Passing over a candidate whose bank the previous pick
  opened to another row likewise changes only the order of requests. The selection was split because the first
  full pass put 40 to 52 cells between the registered ``mc_rank_avail`` and the request register, which cost
  about 250 ps at SS.
- A scatter's elements wait for the previous scatter's lines to leave the write-combine buffer, so a line never
  mixes two descriptors' completions.
- A scatter whose own elements overwrite its index list (VSI) reads some indices before and some after those
  writes, depending on how far the index fetch runs ahead. The model leaves this case out, and its outcome is free.

Each counterexample is a testbench case in ``scatters``, ``stalls``, ``core_reset``, ``gathers`` or ``random``.
