Two one-line faults that the bench did not catch
================================================

Two one-line faults in the row-hit table passed every run of the bench at commit 9780e68, although each changes
what the engine does at its ports. The bench now has a case for each. The RTL is unchanged (commit 50ca941).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - effect at the ports
     - why the bench passed
   * - ``rtl/coalescer_entry.sv`` line 98: the reset of ``valid`` removed
     - an entry that holds a read when a core reset comes stays valid through it, with its old burst and no
       elements, and is presented as a read request after the reset although no descriptor has come
     - the runs start from zeroed registers, so the power-on reset hides the lost reset; after the core resets in
       mid-traffic the bench checked memory, lines, completions and counters, and all of them held, since a read
       with no elements changes none of them; no check looked at the requests themselves
   * - ``rtl/coalescer_select.sv`` line 36: ``youngest[i]`` inverted in the age update
     - the age bit of a pair is cleared in every cycle in which neither entry is made youngest, so within a rank
       the entry with the higher index counts as older and is picked first among reads of equal row-hit state
     - the bench checked every outcome, and the interface specification (Handshakes) makes the pick order affect
       only the order of requests and the performance; no case checked the order itself

Cases added
-----------

``core_reset``: two rounds in which the controller model grants nothing while a strided gather of 48 elements
(24-byte stride) and a contiguous gather of 100 elements fill the table with reads; a request stands at the port
when the core reset comes (checked, or the round fails as testing nothing). After the reset the controller runs at
full speed and no descriptor is sent for 200 cycles, in which no request may be presented. The interface
specification (Resets) drops queued and executing descriptors at a core reset and has the controller abandon the
engine's requests.

``order``: the pick order in ranks 1 and 2 (rows 0x600 and 0x601, used by no other request of the run). The
controller model blocks all four ranks and grants nothing while eight one-burst gathers, one descriptor each, put
the eight consecutive bursts of the row in the table, each in a bank and sub-channel pair of its own, so none is a
row hit and no two arrive in one cycle. Then, twenty cycles apart, the model makes the ranks available, grants the
first request presented and blocks the ranks again from that grant on. After four grants four more one-burst
gathers add the next four bursts of the row, younger than the four reads left but in the entries that the granted
ones freed. Each of the twelve grants must go to the oldest read left, which is the bursts' address order.

The controller model has two new settings for the second case: one grant on the first presentation after the
blocked ranks are made available, and a list of granted bursts in grant order.

A first form of the pick case refused every grant and then allowed one grant at a fixed cycle. On the fault-free
RTL its grants came in the order 0, 2, 1, 4, 3, 6, 5, ...: a refused request is replaced in the next cycle by
another pick, as the interface specification (Handshakes) allows, so the grant went to whichever read stood at
the port in that cycle. That form judged something the specification leaves open and was not kept; the kept form
grants only a first pick made from settled state.

Runs
----

Each case was run on the fault-free RTL and on a copy of the RTL with one fault applied by hand as given above,
with the bench of this change (run bench-faults-probe, not a sign-off run):

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - RTL
     - run
     - result
   * - fault-free
     - ``+test=core_reset``, ``+test=order``
     - BENCH PASS, BENCH PASS
   * - lost reset of ``valid``
     - ``+test=core_reset``
     - BENCH FAIL: "a request stood at the port in 31 cycles after a core reset, with no descriptor since", in
       both rounds
   * - ``youngest[i]`` inverted
     - ``+test=order``
     - BENCH FAIL: "pick order in rank 1: grant 0 went to burst 20c00007, expected the oldest read left, burst
       20c00000"; all twelve grants in both ranks went to another read than the oldest (24 errors)

Each fault was run only in the run that targets it; whether other runs also catch it was not looked into.

Function checks: ``signoff run signoff/gse.toml --only lock,design,bench,mutants,coverage`` on commit 55b4678 (run
bench-faults-function) passes every selected check: design 14 items, bench 16 items (the 12 runs took 47 s in all,
over the 40 s that the sign-off command advises, with a gate-level simulation running beside it on the same
machine), coverage 99.80% of lines and 99.69% of branches, mutants 28 of 30 and 20 of 20 in control, with the
same two survivors as before (write_path.sv:118 and apb_regs_counter.sv:17). The bench figures are unchanged.
``signoff run --only gatesim`` (run bench-faults-gatesim) passed all twelve runs on the netlist of ``make synth``
from this RTL, from three random starts and from all ones; its item for the final netlist failed, because no routed
database exists on this machine, so the new cases have not run on a final netlist.

The bench runs at the configuration's ``LANES`` (2); the cases were not run at other lane counts.
