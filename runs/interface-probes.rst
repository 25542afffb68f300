Interface specification probes
==============================

Three statements of the interface specification did not hold for the RTL, and eight behaviours that a verifier
needs were left open. The design meets the requirements in each case, so the specification, the plan and the
integration notes were changed and the RTL was not. This record gives the probe runs behind the three corrections
and the read-latency bound.

The probes ran on the RTL of commit 50ca941 with a scratch copy of the testbench: one extra run that sends a single
descriptor with the controller model at full speed and a fixed read latency, ``LANES`` set at elaboration, and a
monitor on ``mc_wr``. The copy is not kept in the repository, since the change is to documents only, and the bench
runs of the repository are unchanged. Every probe ended with BENCH PASS, so memory, lines and completions matched
the reference model in each.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - probe
     - case
     - result
   * - probe-halt
     - ``CTRL.HALT`` written to 1, then a VS of 24 elements, host offering its three beats at once
     - two beats taken while ``HALT`` is set (STATUS reads ``0x11``), the third after ``HALT`` is cleared
   * - probe-partial-55, probe-partial-56
     - VSI writing word 0 of N bursts, then word 1 of each, up to word 7; every burst written in full
     - N = 55: 28 reads (all for the index list) and 55 writes. N = 56: 476 reads (448 merge reads) and 448 writes
   * - probe-stride-6-1, probe-stride-6-24, probe-stride-2-24
     - VLS of 32,000 elements, stride -8 bytes, read latency 1 and 24 cycles
     - 4000.0 elements per kcycle at ``LANES`` 6 for both latencies, 2000.0 at ``LANES`` 2
   * - probe-latency-L
     - the four workload figures at ``LANES`` 2 with every read returned L cycles after its grant
     - see the table below
   * - probe-completion-error
     - a double error seeded in one word of each burst: an unused word of a gather (a), a word that a scatter
       overwrites (b), a word that it keeps (c), a word of an index burst outside the list (d), a gathered word (e)
     - completion bit 8 clear for a and d, set for b, c and e
   * - probe-write-data
     - a monitor counting ``mc_wr`` beats presented while no granted write was waiting, over the scatters,
       stalls, workload and both random runs
     - 0 of 12,304 beats

The scatter-data skid buffer of the host interface raises ``host_wr_ready`` whenever it has room, so two beats of a
scatter can be taken before it starts. Every dense line takes at least two cycles, so a gather cannot exceed four
elements per cycle whatever ``LANES`` is. The write-combine buffer starts evicting partial lines at 56, and a line
evicted before its last word arrives goes through read-merge-rewrite, so a burst written word by word across more
open bursts than that is read and written once per word.

.. list-table::
   :header-rows: 1

   * - read latency (cycles)
     - gather elements
     - dense lines
     - column requests
     - merges
   * - 1
     - 2000.0
     - 500.0
     - 1000.0
     - 500.0
   * - 24
     - 2000.0
     - 500.0
     - 1000.0
     - 500.0
   * - 64
     - 2000.0
     - 500.0
     - 1000.0
     - 500.0
   * - 100
     - 2000.0
     - 500.0
     - 1000.0
     - 500.0
   * - 112
     - 2000.0
     - 500.0
     - 1000.0
     - 500.0
   * - 120
     - 2000.0
     - 470.1
     - 1000.0
     - 500.0
   * - 128
     - 2000.0
     - 443.7
     - 954.6
     - 500.0

The specification now bounds the read latency at 100 cycles, inside the range where all four figures hold.

What was not probed
-------------------

The register read values (``CTRL`` bits 31:1 and the unused ``STATUS`` bits) were read from the register decode
of ``apb_regs``. The poisoned write-back keeps the received data bits in the reference model of the testbench,
against which the ``ecc`` run compares memory. The new wording of the APB reset's abandoned access and of an APB
access that overlaps a core reset was not probed here.
