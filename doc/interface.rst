Interface specification
=======================

Fredonia-GSE takes 128-bit descriptors from the host, turns each one into 8-byte element accesses, and moves the
elements between DRAM and the host link. A gather reads elements and returns them packed into dense 64-byte lines.
A scatter takes dense lines from the host and writes each element to its own address. This document gives what is
seen at the ports and the registers, with enough detail to verify the block from it.

All ports except the APB group and ``apb_rst_n`` belong to ``core_clk``. Every output is driven from a register.
The parameter ``LANES`` (2 to 6) sets the number of element addresses generated per cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - engine clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``host_desc_valid``, ``host_desc_ready``
     - in, out
     - 1
     - descriptor handshake
   * - ``host_desc_data``
     - in
     - 128
     - descriptor, see Descriptors
   * - ``host_wr_valid``, ``host_wr_ready``
     - in, out
     - 1
     - scatter data handshake
   * - ``host_wr_data``
     - in
     - 512
     - one line of eight scatter elements
   * - ``host_rd_valid``, ``host_rd_ready``
     - out, in
     - 1
     - gather line handshake
   * - ``host_rd_data``
     - out
     - 512
     - one dense line of eight gather elements
   * - ``host_rd_last``
     - out
     - 1
     - last line of a descriptor
   * - ``host_rd_error``
     - out
     - 1
     - the line holds a word with an uncorrectable error, or a zero word for a dropped element
   * - ``host_cpl_valid``, ``host_cpl_ready``
     - out, in
     - 1
     - completion handshake
   * - ``host_cpl_data``
     - out
     - 16
     - completion, see Completions
   * - ``mc_req_valid``, ``mc_req_grant``
     - out, in
     - 1
     - column request, taken when both are high
   * - ``mc_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``mc_req_rank``, ``mc_req_subch``, ``mc_req_bank``, ``mc_req_row``, ``mc_req_col``
     - out
     - 2, 1, 5, 16, 7
     - burst address, see Address map
   * - ``mc_req_tag``
     - out
     - 8
     - read tag, returned with the data
   * - ``mc_rank_avail``
     - in
     - 4
     - ranks that the controller can serve now
   * - ``mc_rd_valid``, ``mc_rd_ready``
     - in, out
     - 1
     - read data handshake
   * - ``mc_rd_tag``
     - in
     - 8
     - tag of the returned burst
   * - ``mc_rd_data``
     - in
     - 576
     - eight (72,64) codewords
   * - ``mc_wr_valid``, ``mc_wr_ready``
     - out, in
     - 1
     - write data handshake
   * - ``mc_wr_data``
     - out
     - 576
     - eight (72,64) codewords
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     - APB clock (100 MHz, asynchronous to ``core_clk``) and its reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB3 response
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 12
     - test: shift enable, test mode, chain inputs; held at 0 in functional operation
   * - ``scan_out``
     - out
     - 12
     - chain outputs; in functional operation they follow the last register of each chain and carry no meaning

Handshakes
----------

Every valid/ready pair transfers one beat at a rising edge of ``core_clk`` where both are high. A sender holds valid
and data stable until the beat is taken. The engine's ready outputs may fall while valid is low or high, and they
do not depend on the valid input in the same cycle. ``host_wr`` never takes beats in three consecutive cycles, which is
more than a scatter needs at the rates under Throughput and latency.

The request port is different. The engine presents its best request in every cycle, and a request that is not
granted may be replaced by another one in the next cycle. A request is taken in a cycle where ``mc_req_valid`` and
``mc_req_grant`` are both high. The engine presents a request only for a rank whose ``mc_rank_avail`` bit was high
two cycles earlier (the vector is registered before it is used). The controller may still refuse the grant. A
granted request is never presented again, and a read tag is not presented again until the data of its earlier
grant has been taken on ``mc_rd``.

The engine's pick among its waiting requests follows a fixed policy. Writes, read-merge-rewrite reads and index
reads, in that order, go ahead of gather reads. Within a rank, gather reads that are row hits (see Address map)
go before row misses, and the oldest goes first among equals. Across ranks, the ranks whose best gather read is a
row hit go first, and within each of the two groups the order of the ranks rotates by one every cycle. The pick
works from state that is one or two cycles old, so a request that closely follows a grant can be placed out of
this order. The policy affects only the order of requests and the performance, never the outcome.

Write data follows on ``mc_wr`` in the order in which the write requests were granted, one beat per write. A write's
``mc_wr`` beat is presented no earlier than the cycle after its grant. Read data returns on ``mc_rd`` in any order,
one beat per read request, identified by the request's tag. The controller holds a beat while ``mc_rd_ready`` is low.

Descriptors
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 2:0
     - kind
     - 0 VL contiguous gather, 1 VLS strided gather, 2 VLI indexed gather, 4 VS contiguous scatter, 5 VSS strided
       scatter, 6 VSI indexed scatter; 3 and 7 are invalid
   * - 7:3
     - reserved
     - ignored
   * - 15:8
     - id
     - returned in the completion
   * - 31:16
     - count
     - number of elements minus one (1 to 65,536 elements)
   * - 68:32
     - base
     - 37-bit byte address; bits 2:0 are ignored
   * - 71:69
     - reserved
     - ignored
   * - 108:72
     - stride or index list
     - VLS, VSS: signed byte stride, two's complement, bits 2:0 ignored. VLI, VSI: byte address of the index
       list, bits 1:0 ignored. VL, VS: ignored
   * - 127:109
     - reserved
     - ignored

Element ``i`` (from 0) of a descriptor has the byte address, modulo 2\ :sup:`37`:

- VL, VS: ``base + 8 i``
- VLS, VSS: ``base + stride i``
- VLI, VSI: ``base + 8 index[i]``, where ``index[i]`` is the unsigned 32-bit little-endian word at
  ``list + 4 i``

Elements are 8-byte words at 8-byte aligned addresses. Memory is little-endian: the word at byte address ``a``
lies in the 64-byte burst ``a[36:6]`` as word ``a[5:3]``, and a 32-bit index at ``a`` is bits 31:0 of its word
when ``a[2]`` is 0 and bits 63:32 when it is 1.

Data lines
----------

A gather of ``n`` elements returns ``ceil(n / 8)`` beats on ``host_rd``. Element ``i`` is word ``i mod 8``
(``host_rd_data[64w+63:64w]``) of beat ``i / 8``. The unused words of the last beat are zero, and the last beat
has ``host_rd_last`` set. Lines leave in element order, and descriptors' lines leave in descriptor order.

A scatter of ``n`` elements takes ``ceil(n / 8)`` beats from ``host_wr``, laid out the same way. The unused words
of the last beat are ignored. The engine may take up to two beats of a scatter before it starts that scatter, and
takes the rest while it executes it, so the host may send them at any time after the descriptor.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address bits
     - field
     - request port
   * - 5:0
     - offset in the 64-byte burst
     - (none)
   * - 6
     - sub-channel
     - ``mc_req_subch``
   * - 11:7
     - bank (bank group and bank)
     - ``mc_req_bank``
   * - 18:12
     - column
     - ``mc_req_col``
   * - 34:19
     - row
     - ``mc_req_row``
   * - 36:35
     - rank
     - ``mc_req_rank``

Every request moves one whole 64-byte burst. Rows stay open in the controller. The engine counts a burst as a row
hit when its rank, sub-channel, bank and row equal those of the last request that it issued to that bank, as
long as that bank is among the 16 it used most recently.

Codewords
---------

Word ``w`` of a burst lies in ``mc_rd_data`` and ``mc_wr_data`` bits ``72w+71:72w``: data in bits ``72w+63:72w``
and check bits ``c[7:0]`` in ``72w+71:72w+64``. The code is an extended Hamming code. Data bit ``d`` (0 to 63) is
given the column ``h(d)``, the ``d``-th number, counting from 0, in the increasing sequence of integers from 3 to
71 that are not powers of two (3, 5, 6, 7, 9, ...). Check bit ``c[j]`` for ``j`` from 0 to 6 is the XOR of the data
bits whose column has bit ``j`` set. ``c[7]`` is the XOR of all 64 data bits and ``c[6:0]``.

On read, the syndrome ``s`` is the XOR of the received ``c[6:0]`` and those recomputed from the received data, and
``p`` is the XOR of all 72 received bits.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``p``
     - result
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error, corrected: check bit 7 when ``s`` is 0, check bit ``j`` when ``s`` is ``2^j``, data bit
       ``d`` when ``s`` is ``h(d)``; any other ``s`` is uncorrectable
   * - not 0
     - 0
     - uncorrectable (double error)

A word that arrives with an uncorrectable error keeps an error mark wherever it is stored. Such a word is written back
to DRAM with its received data bits, and check bits 0 and 1 inverted after encoding (poison), so that it reads back as
uncorrectable.

Gathers
-------

Each element is read from DRAM and placed in its line. Elements that share a burst are fetched by one request
where the engine can merge them (at most eight elements of one burst per request), so a request count is not part
of the outcome, except as stated under Ordering and collisions. Data is corrected on arrival.

- A word with an uncorrectable error is delivered with its received data bits, and its line has
  ``host_rd_error``.
- For VLI, an index whose word has an uncorrectable error makes no request. Its element is delivered as zero and
  its line has ``host_rd_error``.

Scatters
--------

Each element is written to its address. Words of a burst that the scatter does not write keep their values in DRAM:
the engine reads such a burst, merges its elements and writes the whole burst back (read-merge-rewrite). Bursts that
the scatter writes in full are written without a read while fewer than 56 lines of the write-combine buffer are
partial at once. Beyond that, partial lines are evicted through read-merge-rewrite, so a burst can be read and written
more than once. A burst that the scatter writes in full more than once may be read first. A word that the read returns
with an uncorrectable error and that no element overwrites is written back poisoned. For VSI, an element whose index
has an uncorrectable error is dropped (not written), and its data beat is still consumed.

Completions
-----------

Every descriptor gets one completion, in descriptor order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - id of the descriptor
   * - 8
     - error: an uncorrectable word that an element or its index uses, or any uncorrectable word of a
       read-merge-rewrite read, even one that an element overwrites
   * - 9
     - invalid kind (3 or 7); no element was executed
   * - 15:10
     - zero

A gather completes after its last line is taken on ``host_rd``. A scatter completes after every write request of
its bursts has been granted and its data taken on ``mc_wr``. An invalid descriptor completes after everything
before it has completed.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two descriptors of the same direction
     - they may overlap; lines and completions keep descriptor order
   * - descriptor after one of the other direction
     - starts only after every earlier descriptor of the other direction has completed, so a gather reads the
       data of every scatter before it and a scatter does not change what an earlier gather returns
   * - indexed descriptor (VLI, VSI)
     - starts only when every earlier scatter has completed, so an index list written by a scatter is read back new
   * - one address twice in a scatter
     - the later element's data is written
   * - one address twice in a gather
     - every element gets the word; the order of the requests is free
   * - two scatters to one address
     - the later descriptor's data is written
   * - scatter element for a burst in read-merge-rewrite
     - waits until the burst's write request is granted, then merges again; the controller must keep grant order
       for two requests to one address
   * - two requests for one burst, either of them a write or a read-merge-rewrite read
     - the younger request is not presented until the older one has been granted, also when the older one is
       refused and another request stands in for it. The grant order for one burst is therefore the program
       order, and with the controller keeping grant order for one address the data order is kept. A VSI over its
       own index list is the exception given below
   * - two writes to one burst (the lines of two scatters)
     - granted in the order of the scatters, so the later scatter's data is written last
   * - two reads of one burst
     - the order of the requests is free
   * - requests for different bursts
     - the order is free. The pick order under Handshakes is the engine's policy and affects only performance
   * - contiguous descriptor (VL, VS, and VLS or VSS with a stride of 8)
     - aligned or not, a gather makes exactly one read per burst touched, and a scatter one write per burst
       touched, after a read-merge-rewrite read when it writes the burst in part. The order of these requests
       among themselves is free, and the rules above apply to them unchanged
   * - gather with stride 0 or repeated indices
     - correct data for every element; a request serves at most eight elements
   * - rank not available or grant refused
     - the request is replaced or presented again later; no element is lost or duplicated
   * - read data for a tag that is not outstanding
     - dropped and counted in ``DROPPED``
   * - VSI whose elements overwrite its own index list
     - the order is free: an index may be read before or after an element of the same descriptor overwrites it
   * - read data for several bursts of one line or of several lines
     - the beats may return in any order and each is taken once. ``mc_rd_ready`` may hold a beat back while
       earlier bursts still occupy the assembly buffer, and lines still leave in element order
   * - ``HALT`` set while descriptors wait
     - a descriptor may still start while the write crosses into ``core_clk``, and it then finishes. No
       descriptor starts after the write has ended on APB until ``HALT`` is cleared
   * - counter event in the cycle of a write that clears the counter
     - the event is counted after the clear, so no event is lost

Throughput and latency
----------------------

With a controller that grants every request and returns each read without stalls within 100 cycles of its grant,
the engine sustains:

- min(``LANES``, 4) gather elements per cycle on a strided gather that needs at most one request per cycle, because
  dense lines leave at most one every two cycles (a 16-byte stride, four elements to a burst, gives 1000 per kcycle
  for each of those lanes), and the same on such an indexed gather at ``LANES`` 2. Above two lanes an indexed gather
  can be slower, because the index ring has a single port and takes two write cycles for each index burst,
- one dense line every two cycles on a contiguous gather, aligned or at a word offset, whatever ``LANES`` is,
- one column request per cycle on a gather with a 64-byte stride,
- one write-combine merge (one completed 64-byte line of a contiguous scatter) every two cycles.

A gather line is complete on ``host_rd`` (``host_rd_valid`` high with the line) within 10 cycles of the later of
the acceptance on ``mc_rd`` of the last burst that carries one of its words and the cycle in which the previous line
was taken. Cycles in which ``host_rd_valid`` is high and ``host_rd_ready`` is low are not counted.

The count starts at acceptance, the cycle in which ``mc_rd_valid`` and ``mc_rd_ready`` are both high. A burst that
the engine holds off with ``mc_rd_ready`` low waits at the port first, and those cycles are outside the limit. At
the dense-line rate the engine accepts one burst every two cycles, so a burst presented while ``mc_rd_ready`` is low
can reach its line 11 cycles after it was first presented.

Registers
---------

The APB port is APB3 with wait states. An access crosses into ``core_clk`` and back, so ``apb_pready`` rises
several ``apb_clk`` cycles after the access phase begins. Registers are 32 bits, at word addresses
(``apb_paddr[1:0]`` ignored).

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x4753_4500`` plus ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``HALT``: while 1, no new descriptor starts; started ones finish. Reset 0. Bits 31:1 read 0, and
       writes to them are ignored
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 busy (a descriptor is queued or executing; busy may be 0 while completions wait on ``host_cpl``),
       bits 7:4 descriptors waiting to start (0 to 8), other bits read 0
   * - 0x010
     - ``CORRECTED``
     - RW
     - words corrected on read; saturates at all ones; a write clears it
   * - 0x014
     - ``UNCORRECTABLE``
     - RW
     - words with an uncorrectable error on read; saturates; a write clears it
   * - 0x018
     - ``DROPPED``
     - RW
     - ``mc_rd`` beats dropped because their tag was not outstanding; saturates; a write clears it
   * - 0x01C
     - ``COMPLETED``
     - RW
     - completions taken on ``host_cpl``; wraps; a write clears it

A write to a read-only register is ignored. An access to any other address answers ``apb_pslverr`` and reads 0.
Counters count every event, also several in one cycle. ``CORRECTED`` and ``UNCORRECTABLE`` count all eight words
of every ``mc_rd`` beat whose tag is outstanding, whether an element uses the word or not.

Resets
------

Each reset acts on its own clock domain and is synchronized there, so it takes effect a few cycles after the
input changes. Both clocks must run while a reset is asserted, which must last at least four cycles of its clock.

.. list-table::
   :header-rows: 1

   * - event
     - ``core_rst_n``
     - ``apb_rst_n``
   * - ready and valid outputs cleared, at rising edge
     - 4th after the fall
     - 3rd after the fall
   * - rest of the domain cleared, at rising edge
     - 5th after the fall
     - 4th after the fall
   * - first rising edge that can take a transfer (for APB, sample the setup phase)
     - 6th after the rise
     - 4th after the rise

Edges are counted from the first rising edge of the clock after the reset input changes. A transfer taken before
the outputs are cleared is dropped with the rest of the traffic, and no port accepts a transfer while the logic
behind it is in reset.

- ``core_rst_n`` alone clears the engine: queued and executing descriptors are dropped without completions, and ``CTRL``
  and the counters return to their reset values. The DRAM controller shares this reset and abandons the engine's
  requests. While the core is in reset, ``host_desc_ready``, ``host_wr_ready`` and ``mc_rd_ready`` are low and
  ``host_rd_valid``, ``host_cpl_valid``, ``mc_req_valid`` and ``mc_wr_valid`` are low. An APB access during a core
  reset ends with ``apb_pslverr`` and has no effect. An APB access that overlaps the start or the end of a core reset
  ends either with ``apb_pslverr`` and no effect, or normally with its effect. The ready and valid output registers
  are cleared one cycle before the rest of the core, so a beat taken at that edge is taken before the reset and is
  then dropped with the other traffic.
- ``apb_rst_n`` alone clears the APB side of the crossing and the core side of its handshake. An access in progress is
  abandoned. A write that has already crossed into ``core_clk`` may still take effect. ``apb_pready`` and
  ``apb_pslverr`` stay low until the next access is answered. ``CTRL``, the counters and all traffic are unaffected.

In test mode (``scan_mode`` high) the internal resets are held inactive and the clock gates pass the clock.
