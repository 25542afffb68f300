Microarchitecture
=================

This note fixes the units of ``gse``, their instance names and the signals between them. The external behaviour is
in the interface specification. Types come from ``gse_pkg``. Every unit has ``clk`` (``core_clk``), ``rst_n``
(the synchronized core reset, active low, synchronous) and ``test_mode`` (``scan_mode``, for its clock gates).
Units that own a port's ready or valid register also get ``port_rst_n``, which asserts one cycle before ``rst_n``
and releases with it.

Status
------

The split rank selection, the two-cycle merge, the burst path for contiguous descriptors and the rules for clock
gates, ports and long routes are in the RTL.

Conventions
-----------

- Streams are valid/ready. A beat moves in a cycle with both high. Valid and payload hold until taken.
- A "pulse" is high for one cycle per event and comes from a register.
- Lane ``l`` of a bundle carries element ``LANES * k + l`` of the descriptor, for bundle ``k``. ``lane_valid``
  masks lanes that carry no element (past the end, or a dropped element). Strided and indexed descriptors use
  lane bundles. Contiguous descriptors use burst bundles (see addr_gen).
- Word address ``waddr`` is byte address bits 36:3. Burst address ``line`` is byte address bits 36:6, which is
  ``burst_t`` ({rank, row, col, bank, subch}).
- Gather lines are numbered in order over all gathers. Line ``L`` uses assembly slot ``L mod 64``. Element ``i``
  of a descriptor goes to word ``i mod 8`` of the descriptor's line ``i / 8``.
- Every register group of 16 flops or more with an enable sits behind a ``gse_clock_gate``. The exception is the
  sending port registers (``host_rd``, ``host_cpl`` and ``mc_wr_data``), which are ungated flops with a hold
  multiplexer (see Clock gates, ports and long routes).
- No unit reads an SRAM word that it has not written since reset, or it ignores the value.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - ports
   * - ``gse_sram_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``. One access per cycle. A read
       (``ce`` and not ``we``) gives ``rdata`` in the next cycle, and ``rdata`` then holds until the next read.
       Macro instance ``u_ram`` (fakeram7_64x256).
   * - ``gse_rf_128x64``
     - ``clk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``. One write
       and one read per cycle. A read gives ``rdata`` in the next cycle. A read of the address written in the
       same cycle returns the old word. Macro instance ``u_ram`` (fakeregfile_128x64), both clocks ``clk``.
   * - ``gse_clock_gate``
     - ``clk``, ``rst_n``, ``enable``, ``test_enable``, ``gclk``. The gate opens for ``enable`` or while
       ``rst_n`` is low, so gated groups are reset; ``test_enable`` opens it in test. Kit cell ICGx2 (SLVT).
   * - ``gse_sync``
     - parameter ``STAGES``; ``clk``, ``rst_n``, ``d``, ``q``. Plain flop chain. 3 stages into ``core_clk``, 2
       into ``apb_clk``.
   * - ``gse_reset_sync``
     - parameter ``STAGES``; ``clk``, ``rst_in_n`` (raw port), ``test_mode``, ``rst_n``, ``port_rst_n``.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - macros inside
   * - ``u_core_reset``, ``u_apb_reset``, ``u_apb_core_reset``
     - ``gse_reset_sync`` (the last is ``apb_rst_n`` synchronized into ``core_clk``)
     -
   * - ``u_host_if``
     - ``host_if``
     -
   * - ``u_desc_queue``
     - ``desc_queue``
     -
   * - ``u_addr_gen``
     - ``addr_gen``
     -
   * - ``u_index_fetch``
     - ``index_fetch``
     - ``u_ring.u_ram``
   * - ``u_coalescer``
     - ``coalescer``
     - ``u_md_pos.u_ram`` (MD0), ``u_md_slot.u_ram`` (MD1)
   * - ``u_read_path``
     - ``read_path``
     -
   * - ``u_assembly``
     - ``assembly``
     - ``u_bank0.u_ram`` to ``u_bank3.u_ram`` (ASM0 to ASM3)
   * - ``u_wcb``
     - ``wcb``
     - ``u_data_lo.u_ram`` (WCB0, words 0 to 3), ``u_data_hi.u_ram`` (WCB1, words 4 to 7)
   * - ``u_write_path``
     - ``write_path``
     -
   * - ``u_apb_regs``
     - ``apb_regs``
     -

Signals between units
---------------------

host_if
~~~~~~~

Owns the port registers of ``host_desc``, ``host_wr``, ``host_rd`` and ``host_cpl``.

- Each receiver has a registered ready and a two-entry skid buffer with a write and a read pointer. The entry at
  the write pointer is empty whenever the ready is high, so it takes the port data in every such cycle. Its gate
  enable is a register set a cycle ahead, and ``host_desc_valid`` or ``host_wr_valid`` only sets its full flag.
- ``host_wr_data`` goes to a port register and to nothing else, one flop per pin, and the beat moves into the
  skid entry at the write pointer in the next cycle. That entry is empty whenever the port register can hold a
  beat, so it loads in every such cycle and the registered ``wr_port_valid`` only sets its full flag.
  ``host_wr_ready`` counts the beat in the port register: it is high when an entry is free after this cycle and
  no beat was taken in this cycle, or when both entries are free. The port therefore never takes beats in three
  consecutive cycles, and scatter data reaches addr_gen one cycle later than before.
- The scatter-data read pointer has one copy per 64-bit word of ``wd_data``.
- Each sender has an ungated output register with a one-hot hold multiplexer, and the port's ready is part of the
  select. A spare register behind it takes the line or completion that arrives while the port stalls, so
  ``ln_ready`` and ``cpl_ready`` are registers. The output registers of ``host_rd`` and ``host_cpl`` also load
  during reset, as a gated group would.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - peer
     - meaning
   * - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - desc_queue
     - descriptors in arrival order
   * - ``wd_valid``, ``wd_ready``, ``wd_data[511:0]``
     - addr_gen
     - scatter data lines
   * - ``ln_valid``, ``ln_ready``, ``ln_data[511:0]``, ``ln_last``, ``ln_error``
     - assembly
     - dense gather lines
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[15:0]``
     - desc_queue
     - completions (``cpl_t``)
   * - ``gather_done``, ``gather_error``
     - desc_queue
     - pulse one cycle after a line with ``host_rd_last`` is taken on ``host_rd``; error if any line of that
       descriptor had ``host_rd_error``
   * - ``cpl_taken``
     - apb_regs
     - pulse per completion taken on ``host_cpl``

desc_queue
~~~~~~~~~~

Holds eight descriptors and the list of descriptors in execution (at most 16). It starts a descriptor by passing
it to addr_gen when the ordering rules allow, and sends completions in order.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - peer
     - meaning
   * - ``exec_valid``, ``exec_ready``, ``exec_desc`` (``desc_t``)
     - addr_gen
     - the next valid descriptor to execute; invalid kinds never go to addr_gen
   * - ``gather_done``, ``gather_error``
     - host_if
     - oldest gather in execution completes
   * - ``scatter_done``, ``scatter_error``
     - write_path
     - oldest scatter in execution completes
   * - ``halt``
     - apb_regs
     - start nothing new
   * - ``busy``, ``queued[3:0]``
     - apb_regs
     - status

Start rules: a descriptor starts when no descriptor of the other direction is in execution, an indexed one only
when no scatter is in execution, and an invalid one only when nothing is in execution (it then completes at once).

addr_gen
~~~~~~~~

Runs one descriptor at a time. Strided and indexed descriptors are generated ``LANES`` elements per cycle in lane
bundles.

Contiguous descriptors (VL and VS, and VLS or VSS with a stride of 8 bytes) take the burst path. addr_gen emits one
burst bundle per cycle: the burst address and the run of up to eight consecutive elements that fall in that burst,
given by the word of the first element and the element count. A gather bundle also carries the slot and word of
its first element, and the run continues in word order into the next slot where it crosses a line. A scatter bundle
carries the data words of its elements. An unaligned descriptor gives a short first and last bundle, and every
bundle between them is a whole burst, so each burst of the descriptor is emitted exactly once.

A burst bundle has ``g_burst`` or ``s_burst`` set and only lane 0 valid. Lane 0 holds the first element, and
``g_count`` or ``s_count`` (1 to 8) gives the run. The run never crosses the burst, so element ``e`` of the run has
burst word ``waddr[2:0] + e`` and, for a gather, line word ``g_word[0] + e``, in slot ``g_slot[0] + 1`` past word 7.

On a scatter, word ``w`` of beat ``m`` is element ``8m + w`` and lies at burst word ``(w + o) mod 8``, where ``o`` is
the base's word in its burst. Every beat is therefore rotated by ``o`` as it is taken. Burst words ``o`` and up of a
bundle come from the beat that the bundle takes, and those below ``o`` from the beat before it, kept rotated in the
beat register. A bundle takes a beat exactly when its run holds burst word ``o``, so the first bundle takes beat 0
and the last may take none. Lane bundles rotate by 0.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - signal
     - peer
     - meaning
   * - ``exec_*``
     - desc_queue
     - descriptor to run
   * - ``ixs_valid``, ``ixs_ready``, ``ixs_list[36:0]``, ``ixs_count[16:0]``
     - index_fetch
     - start an index list: byte address and number of indices (1 to 65,536)
   * - ``ix_valid``, ``ix_ready``, ``ix_lane_valid[LANES]``, ``ix_index[LANES][31:0]``, ``ix_flag[LANES]``
     - index_fetch
     - indices in bundles aligned as the elements are; ``ix_flag`` marks an index whose word was uncorrectable
   * - ``g_valid``, ``g_ready``, ``g_lane_valid[LANES]``, ``g_waddr[LANES][33:0]``, ``g_slot[LANES][5:0]``,
       ``g_word[LANES][2:0]``, ``g_burst``, ``g_count[3:0]``
     - coalescer
     - gather elements; a bundle may have no valid lane only if every element in it was dropped. ``g_burst``
       marks a burst bundle of ``g_count`` elements
   * - ``hold_valid``, ``hold_down``, ``hold_line[30:0]``
     - coalescer
     - frontier of a contiguous or strided gather: the burst of the next element to be generated and the
       direction (``hold_down`` for a negative stride). Low for indexed gathers, for burst bundles, between
       descriptors, and while addr_gen waits for an assembly slot, so a held entry can never block the line that
       frees the slot.
   * - ``li_valid``, ``li_ready``, ``li_count[3:0]``, ``li_error``, ``li_last``
     - assembly
     - one per gather line, in line order, after the line's elements have been sent: number of elements sent to
       the coalescer for it (0 to 8), whether an element was dropped, last line of the descriptor
   * - ``line_free``
     - assembly
     - pulse per line delivered; addr_gen keeps at most 64 lines open
   * - ``wd_*``
     - host_if
     - scatter data lines
   * - ``s_valid``, ``s_ready``, ``s_lane_valid[LANES]``, ``s_waddr[LANES][33:0]``, ``s_data[8][63:0]``,
       ``s_burst``, ``s_count[3:0]``, ``s_last``, ``s_error``
     - wcb
     - scatter elements; the descriptor's last bundle has ``s_last`` (it may have no valid lane) and ``s_error``
       when the descriptor dropped an element. ``s_data`` word ``l`` holds lane ``l``, or in a burst bundle
       word ``b`` holds burst word ``b``

index_fetch
~~~~~~~~~~~

Fetches the index list ahead of use into a ring of 32 bursts (512 indices) in ``u_ring`` and streams the indices.
Bursts are requested whole; the words before the list's start and past its end are skipped. Returned index bursts
reach the ring through the ``far_*`` register stage of read_path. A ring row counts as holding data only once it
has been written, so the added cycle needs no other change.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - signal
     - peer
     - meaning
   * - ``ixs_*``, ``ix_*``
     - addr_gen
     - see above
   * - ``aux_valid``, ``aux_line[30:0]``, ``aux_tag[7:0]``, ``aux_grant``
     - coalescer
     - read request for one ring burst, tag ``{3'b100, slot}``; held until ``aux_grant``
   * - ``ird_valid``, ``ird_slot[4:0]``, ``ird_data[511:0]``, ``ird_err[7:0]``
     - read_path
     - returned burst, corrected, with one flag per uncorrectable word

coalescer
~~~~~~~~~

Row-hit table of 32 entries, two-cycle merge of ``LANES`` elements per cycle, recent-bank list of 16, split rank
selector, 128 gather tags, and the metadata RFs ``u_md_pos`` and ``u_md_slot``, written at address ``tag`` in the
cycle after the grant. An entry holds at most eight elements of one burst, at most two of them in one assembly
bank (bank of word ``j`` of any slot is ``j mod 4``). It owns the request port registers.

The bank does not rotate with the slot. With a rotation, an unaligned contiguous burst puts three of its words in
one bank and would need a second request, so we keep the bank fixed per word and accept that a transposed gather
(one word position over eight lines) needs up to four requests per burst.

Auxiliary requests come from three sources: 0 write_path (writes), 1 wcb (read-merge-rewrite reads), 2 index_fetch
(index reads). Each source presents at most one request, from its own registers, and holds it until its
``aux_grant`` pulse, which comes one cycle after the grant. Auxiliary requests skip the candidate cycle of the
rank selector. They keep their priority over the table and override its pick at the end of the pick cycle, in
source order. In the pulse cycle the source already withdraws the granted request, and may show its next one
(write_path does, so that a write can be granted every two cycles). The presented source is passed over in the
granted next state of the selector.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - signal
     - peer
     - meaning
   * - ``g_*``, ``hold_*``
     - addr_gen
     - elements and frontier
   * - ``aux_valid[2:0]``, ``aux_line[3][30:0]``, ``aux_tag[3][7:0]``, ``aux_grant[2:0]``
     - write_path, wcb, index_fetch
     - auxiliary requests; source 0 is a write
   * - ``rq_granted``, ``rq_write``, ``rq_tag[7:0]``
     - read_path
     - pulse one cycle after each grant, with the request's kind and tag
   * - ``md_ren``, ``md_raddr[6:0]``, ``md_rdata[127:0]``
     - read_path
     - metadata read port: ``md_rdata[63:0]`` from MD0 (eight ``md_pos_t``, element ``k`` in byte ``k``) and
       ``md_rdata[127:64]`` from MD1 (eight ``md_slot_t``), valid the cycle after ``md_ren``
   * - ``tag_free``, ``tag_free_id[6:0]``
     - read_path
     - pulse when a gather tag's metadata has been read and may be reused
   * - ``mc_rank_avail``, ``mc_req_*``
     - ports
     - the request port
   * - ``busy``
     - top
     - a bundle, an entry, a presented request or a gather tag is in use

Tags on ``mc_req_tag``: gather ``{1'b0, tag[6:0]}``, index ``{3'b100, slot[4:0]}``, read-merge-rewrite
``{2'b11, line[5:0]}``. Writes carry a merge tag too (the write-combine line of a merged line, 0 for a line
written whole), which nothing uses.

The merge
^^^^^^^^^

A lane bundle merges in two cycles.

- In the lookup cycle the burst of every lane is compared with the burst of every open entry (valid, not closed
  and not on the request port). The match is registered per lane, with the matched entry's index and its bank
  occupancy (first and second position of each assembly bank).
- In the write cycle each element is checked again against its matched entry. The entry must not be on the
  request port now. Any entry presented since the lookup is closed already, so this also covers an entry that has
  been granted, retired or allocated again. The element's assembly bank must also have room for it (at most two
  elements per bank, so at most eight in all), counting the elements merged in between and those of lower lanes of
  the same bundle.
- A lane whose burst equals a burst of the bundle placed during its lookup takes that bundle's result entry (the
  entry where that burst is open after the write, with its occupancy), because the lookup could not see what that
  bundle placed or allocated.

An element that fails the check goes to a new entry, as does an element without a match. The later lanes of its
burst follow it and the old entry closes, so a burst never has more than one open entry. An entry is closed to
merges from its first cycle on the request port until it is allocated again, whether it is granted or not.

The bundle is placed when every burst in it has a free entry. The first ``LANES`` free entries are found a cycle
ahead, and the place decision is a register computed a cycle ahead from the next state. While a bundle waits for
free entries, its lanes keep their resolved match and follow the presentations, so an entry presented during the
wait is not merged into. The input stage (head and spare register) loads on its registered ``g_ready``, not on
``g_valid``, and no input port reaches a clock-gate enable of the coalescer.

A burst bundle is placed in a new entry in one cycle, without the lookup. Such an entry is complete when it is
written: it takes no further element, the frontier does not hold it, and it is offered at once.

- The bundle passes the lookup cycle unchanged and takes the first free entry in its write cycle, so the table
  places one burst bundle per cycle.
- Bank ``b`` holds elements ``(b - g_word[0]) mod 4`` and that plus 4 of the run, so the two write ports of each
  bank carry the run, and the bank occupancy is known from the word and the count.
- The entry is allocated closed. A lane bundle never merges into it, neither through its lookup nor by taking the
  result of the bundle placed last, and an element of a later lane bundle for that burst opens an entry of its own.

Rank selection
^^^^^^^^^^^^^^

The selector is split over two cycles, so that the cycle in which the grant arrives has only short paths.

- Candidate cycle. The best two entries of each rank (row hits first, then oldest) are found from the entries'
  registered readiness, leaving out the entry presented in that cycle. An entry becomes ready one cycle after it
  can be offered. The two are registered with their request fields and index, together with a rank order. Ranks
  whose first candidate is a row hit go before the others, and within each group the order rotates by one rank
  every cycle. This order replaces a global age comparison across ranks.
- Pick cycle with a grant. A candidate is passed over when it is the entry presented now, or when the presented
  request opens the candidate's bank to another row. The second candidate stands in only when it passes the same
  tests, and otherwise the rank offers nothing in this cycle. A gather candidate needs the second set-aside tag
  when the presented request is a gather, and the first otherwise.
- Pick cycle without a grant. Each rank offers its first candidate untested, with the first set-aside tag.
- In both picks the first rank in the registered order that offers a candidate and is set in the registered
  ``mc_rank_avail`` is chosen, and a four-way multiplexer loads the request register. An auxiliary request
  overrides this pick at the end.

``mc_req_grant`` arrives about 500 ps into the cycle. It only selects between two next values, both computed from
registers, for every entry's row-hit state, retire flag and presented state, for the set-aside tags and for the
recent-bank list. An entry is left out of the candidates while it is presented.

A request that is not granted can be presented again in the next cycle, if it is still its rank's first candidate,
or be replaced. Passing over a candidate whose bank was opened to another row changes only the order of requests,
not their outcome. Compared with a one-cycle merge and selection, the split adds about two to three cycles from
allocation to presentation. The throughput is unchanged.

The recent-bank list holds the 16 banks used most recently, with the last row issued to each. A bank that is not
in the list counts as a row miss. The list is an LRU built on an age matrix. A granted request writes the position
that holds its bank, or else the least recently used one, and the row hits of the entries in an evicted bank are
cleared. The least recently used position and its bank are registers, so the bank compare and the late grant only
choose. The list has one clock gate, enabled by ``mc_req_valid``.

Write order
^^^^^^^^^^^

No request is offered while an older request for the same burst is still waiting and either of the two is a write
or a read-merge-rewrite read. The controller keeps grant order for one address, so the data order is then kept.
The design meets the rule through the sources of its requests:

- Table entries are gather reads only. Writes and read-merge-rewrite reads arrive as auxiliary requests, one per
  source, held until granted and presented oldest first, so a stand-in from the table cannot pass an older write
  to its line.
- write_path presents its staged lines one at a time, in staging order.
- wcb holds back a merge read while a write of its burst is staged and not granted (``victim_pending``). A line
  that hits a write-combine entry with a merge read in progress waits until that entry's write is granted.
- A gather or index read never waits beside a write of its burst, because of the start rules of desc_queue. The
  one exception is a VSI whose elements overwrite its own index list, where the interface specification leaves the
  order free.

Hold
^^^^

While a contiguous or strided gather can still send elements to an entry's burst, the entry is not offered, so that a burst is
not requested before all its elements have merged. The frontier is the burst of the oldest element not yet in the
table (the write stage, else the head register, else the ``g_*`` input, else ``hold_line``). It is registered
with ``hold_valid`` and ``hold_down``. Each entry compares its burst with the frontier in two halves (bits 30:16
and 15:0), registers the results and combines them in the next cycle. An entry is held while its burst is at or
beyond the frontier in the direction of travel. A newly allocated entry takes ``hold_valid`` as its hold until its
own comparison is ready. The hold thus trails the generator by about three cycles and errs toward holding.

Three exceptions keep the table free of deadlock:

- an entry that is full or closed (it has turned an element away or been presented) is offered whatever the hold,
  so that a stride of 0 cannot fill the table with entries that wait for each other,
- while a bundle waits for free entries and no entry can be offered, every held entry is offered (a register),
- the frontier is dropped while addr_gen waits for an assembly slot.

read_path and assembly
~~~~~~~~~~~~~~~~~~~~~~

read_path owns ``mc_rd_ready`` and the ``mc_rd`` port registers, decodes the eight codewords, and keeps the
outstanding flag of every read tag that can be granted (224 of them: 128 gather, 32 index, 64 merge; set by
``rq_granted`` with ``rq_write`` low, cleared on return). A beat with a tag that is not outstanding is dropped and
counted. Gather bursts read their metadata and write their words into the assembly banks, at most four per cycle
(one per bank), and a burst waiting for its bank writes reads its metadata again each cycle instead of keeping a
copy. Index bursts leave at least one cycle apart, because index_fetch writes each as two ring rows.
Read-merge-rewrite bursts go to wcb. Inside the unit pair, read_path drives ``bank_wen[4]``, ``bank_waddr[4][6:0]``
and ``bank_wdata[4][63:0]`` (one write per bank) and, in a burst's first write cycle, ``arrive_valid[8]``,
``arrive_addr[8][6:0]`` and ``arrive_error[8]`` for all its words. assembly keeps a valid-word mask per slot and
counts a line complete when the mask holds ``li_count`` words. Its ``li_ready`` is always high, because addr_gen
keeps at most 64 lines open.

The port register loads on ``mc_rd_ready``. The skid entry at the write pointer loads whenever the port register
holds a beat, whether or not the beat moves on, so its gate enable needs no decision of the decode stage. The decode
source select spans 576 bits and has its own copy of the skid's full flags and read pointer for each codeword. The
decode register opens for every beat except while a gather burst in it waits for its bank writes. A beat that is
dropped or held back is loaded with its flags low, which keeps the tag lookup out of the gate enable.

Because the bank of word ``j`` is ``j mod 4``, any eight consecutive elements use each bank exactly twice. A
burst of eight elements, aligned or not, is written in two bank-write cycles, and a line is read in two cycles at
four words per cycle, which sets the line rate of one every two cycles.

Read-merge-rewrite and index bursts leave read_path for wcb and index_fetch through one register stage
(``far_*``), placed along their route across the die (see Clock gates, ports and long routes). The path to the
assembly banks has no such stage, because it is held to the read-to-line limit below.

``mc_rd_ready`` falls when the bank-write cycles owed ahead of the next beat would exceed five. Every gather burst
in the port register or the skid buffer counts as two, and so does a beat that may still be accepted in the
current cycle. The bursts in decode and in the bank writes count the cycles they still need. No burst then waits
more than two cycles for its bank writes, even when the bursts of consecutive lines return in reverse order.
``mc_rd_ready`` also falls when the port register and the skid buffer could hold more than one beat at the next
edge, counting a beat that may still be accepted in the current cycle.

A gather line must reach the ``host_rd`` output register within 10 cycles. The count starts at the later of the
acceptance at ``mc_rd`` of the line's last word and the delivery of the line before it, and leaves out cycles with
``host_rd_ready`` low. A burst that ``mc_rd_ready`` holds off waits at the port before it is accepted, and that
wait is not counted. The planned path takes nine cycles (the plan, section Throughput and latency), and bursts of
consecutive lines that return in reverse order use the tenth. A register stage added anywhere on this path must be
taken out of those nine, because 10 is the limit and not a target.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - signal
     - peer
     - meaning
   * - ``ird_*``
     - index_fetch
     - index burst
   * - ``rmw_valid``, ``rmw_line[5:0]``, ``rmw_data[511:0]``, ``rmw_err[7:0]``
     - wcb
     - read-merge-rewrite burst for write-combine line ``rmw_line``; wcb always takes it
   * - ``ecc_corrected[3:0]``, ``ecc_uncorrectable[3:0]``, ``rd_dropped``
     - apb_regs
     - events per cycle
   * - ``li_*``, ``line_free``
     - addr_gen (assembly)
     - line information and slot release
   * - ``ln_*``
     - host_if (assembly)
     - dense lines in order

wcb and write_path
~~~~~~~~~~~~~~~~~~

wcb holds 64 fully associative lines (``u_data_lo``, ``u_data_hi``), word enables and error flags in flops, and the
merge register. A completed line goes straight to write_path. A burst bundle of a contiguous scatter is taken into
the merge register in one cycle, so a whole burst completes there and goes to write_path without a macro cycle.
Only the partial first and last bursts of such a scatter are held in the macros. A burst bundle is one line with
a word mask, made from ``s_waddr[0][2:0]`` and ``s_count`` as it enters the input buffer, and it merges, starts a
line or retires the merge line as a single lane does. A whole burst that meets an older partial line of its burst
in the buffer replaces that line, and one that meets a line in read-merge-rewrite waits until the line's write is
granted, as any line does. A partial line is read from DRAM
(source 1), merged, and then written. At ``s_last`` every line is flushed. write_path encodes (poisoning flagged
words), stages four lines, requests their writes (source 0) and sends the data on ``mc_wr`` in grant order. It owns
the ``mc_wr`` port registers. Between the two, wcb sends lines and end-of-descriptor markers (``wl_valid``,
``wl_end``, ``wl_error``, ``wl_line``, ``wl_slot``, ``wl_release``, ``wl_data``, ``wl_poison``) against four
credits (``wl_credit``), write_path returns ``slot_free`` and ``slot_free_id`` when the write of a locked line is
granted, and ``victim_line``/``victim_pending`` keep a merge read from overtaking an ungranted write of the same
burst. The victim of an eviction is picked in one cycle and its line taken in the next.

Registers and gate enables on the scatter side:

- wcb registers read-merge-rewrite data on arrival (``rmw_in_*``) before it claims the macro port. With the
  ``far_*`` stage of read_path, the path from the decode register to ``rmw_pipe_data`` has three register hops
  instead of one. ``rmw_pending`` counts a merge read until its merged line leaves, so the end-of-descriptor flush
  covers the added cycles.
- The lines of a bundle are compared with the merge line and with each other as the bundle enters the head
  register, and the results are registered.
- When a line retires, only the compare of its line with the 64 entry lines is registered, one bit per entry
  (``retire_hit``). The hit entry's word enables, index and lock are encoded from that vector in the cycles in
  which the line acts, so the compare and the encoders lie in different cycles. While the line waits, no entry
  is allocated (allocation is the line's own action), the victim search passes over the hit entry, and a release
  clears its bit in the vector, so no re-check is needed. This adds no cycle.
- The free write-combine entry that the next allocation would take loads ``retire_line`` in every cycle, so the
  entry-line gates are enabled by the registered free-entry pick.
- In write_path the free staging entry at the tail takes the ``wl_*`` inputs in every cycle, and ``wl_valid`` only
  moves the tail, so the entry's gate enable is a register.
- The send select of write_path is a one-hot register with a copy per 72-bit codeword, and drives a one-hot AND-OR
  multiplexer. ``mc_wr_data`` is an ungated flop with a hold multiplexer selected by ``mc_wr_ready``. The spare
  register behind it also has a select copy per codeword.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - signal
     - peer
     - meaning
   * - ``s_*``
     - addr_gen
     - scatter elements
   * - ``aux_*`` (source 1), ``rmw_*``
     - coalescer, read_path
     - read-merge-rewrite reads and their data
   * - ``aux_*`` (source 0)
     - coalescer
     - write requests
   * - ``scatter_done``, ``scatter_error``
     - desc_queue
     - pulse when the oldest scatter's last write has been granted and its data taken on ``mc_wr``
   * - ``mc_wr_*``
     - ports
     - write data

apb_regs
~~~~~~~~

APB side in ``apb_clk``, registers and counters in ``core_clk``, request and acknowledge handshake with held data
between them. Inputs ``busy`` (OR of the busy flags of desc_queue and coalescer), ``queued``, ``ecc_corrected``,
``ecc_uncorrectable``, ``rd_dropped``, ``cpl_taken``, all registered before use; output ``halt``. Besides the core
reset it takes ``apb_core_rst_n`` (``apb_rst_n`` synchronized into ``core_clk``), which alone resets the core side
of the handshake, and the APB domain's own ``apb_rst_n`` and ``apb_port_rst_n``.

addr_gen also holds one waiting descriptor: it takes the next contiguous or strided descriptor while one runs, and an
indexed one only when idle, together with the ``ixs`` start. ``exec_valid`` drops as soon as ``halt`` rises.

Clock gates, ports and long routes
----------------------------------

The first full pass lost most of its setup slack, besides the selection, on three kinds of path: input ports into
clock-gate enables, enables formed far from their gates, and wide or long routes. Every unit follows these rules.

- No input port reaches the enable of a clock gate. A receiving skid buffer loads on its own registered ready or
  write pointer, and the port's valid goes only to a full flag, a data multiplexer or a plain flop.
- A sending output register (``host_rd``, ``host_cpl``, ``mc_wr_data``) is an ungated flop with a one-hot hold
  multiplexer, and the port's ready is part of its select. Its select net is built as a buffer tree from the port.
  These selects and ``mc_req_grant``, which only chooses between next values computed from registers, are the only
  paths from an input port to a register's load (520 ps for the host link, 710 ps for the controller).
- The enable of a clock gate is a register output, or a few gates from registers placed beside it. An enable whose
  logic lies away from its registers is computed a cycle earlier and registered next to the gate. Gates are cloned
  with their register groups before placement. The clock of a gate arrives earlier than that of its registers by
  its place in the tree, and that time comes out of the enable's cycle.
- A select or pointer that fans out across a wide bus is registered, one-hot where it chooses among more than two
  sources, and replicated per slice of the bus.
  In this design these are the scatter-data read pointer of host_if (a copy per 64-bit word), the copies of
  ``host_wr_ready`` that open the ``host_wr_data`` port register (a copy per 64-bit word), and the decode
  source select of read_path and the send and spare selects of write_path (a copy per 72-bit codeword).
- A path that the floorplan makes cross the die gets a register stage about every 60 um where its latency allows.
  The read data for the write-combine merge and for the index buffer crosses from the bottom right to the left
  column and to the top centre. Both leave read_path through the ``far_*`` stage, and the merge data takes a
  second stage at the input of wcb. The read data path to the assembly banks keeps the count of the read-to-line
  limit and gets no stage.

The stages delay a read-merge-rewrite line by two cycles on its way to write staging, so its write request and the
completion of its scatter can come up to two cycles later. Index bursts reach the ring one cycle later. The port
register of ``host_wr_data`` delays scatter data by one cycle on its way to addr_gen, and ``host_wr_ready`` falls
after two consecutive beats (see host_if). The read-to-line path and the timing of the other handshakes are
unchanged.

The plan derives the stage spacing and the number of stages on each route.
