Where the time of make signoff goes
===================================

``make signoff`` from a clean checkout runs the flow to GDS, the hand-off views and ``signoff run`` on every group,
with the project's checks beside the sign-off run. No single clean run has been made. The times below are each
stage's own, from the runs named, on this machine (15 cores, 47 GB), mostly alone on it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - step
     - time
     - run, and what sets it
   * - synthesis to scan insertion
     - 3 min
     - gse-synth-4
   * - global placement
     - 41 min
     - gse-place-td-2: the timing-driven passes, four threads (under 3 min by wire length)
   * - place
     - 15 min
     - gse-place-11: repair_design, setup and hold repair at two corners
   * - tree and balancing
     - 30 min
     - gse-balance-11: the delay cells that balance gated branches
   * - global route
     - 26 to 62 min
     - gse-groute-15 at 40% (26), gse-groute-16 at 52% (62: pin access 21 min on six threads, then 15 congestion
       passes on one thread)
   * - detailed route
     - 44 min
     - gse-droute-7, 14 threads, peak 32.6 GB
   * - ECO
     - 85 min
     - gse-eco-7: extraction, repair, incremental global and detailed route
   * - reroute
     - 37 min
     - gse-reroute-1: 30 passes on the nets at the ECO route's markers
   * - final
     - 9 min
     - gse-final-8: fill, extraction, GDS
   * - hand-off views
     - 75 min
     - gse-handoff-1: two model sessions of about 8 min and four timing sessions of about 11 min, one at a time
       because each loads about 10 GB
   * - sign-off, timing group
     - about 6 h
     - gse-signoff-7: its per-pin audit runs one mode and corner at a time on one thread, and the SS audits of the
       two modes took about 50 to 130 minutes each
   * - sign-off, drc, routing, lvs
     - 36, 41, 9 min
     - gse-signoff-9
   * - sign-off, IR drop
     - 31 min
     - gse-signoff-4

The flow takes about six hours to GDS and the sign-off run about seven, so a clean ``make signoff`` does not fit a
working session of eight hours. Each stage reruns only when the content of its inputs changes (the stamps in the
build folder), so a run continues across sessions from the build cache, and the README says which passes were
built that way.

What the project controls, and what was cut:

- The ECO and reroute stages exist because the detailed route's parasitics leave slew misses and because the ECO's
  buffers crowded an SRAM's pins. The ECO now keeps its cells off the macros' pin edges, which should leave the
  reroute stage with nothing to do; that is judged at the next routed pass.
- Congestion sets the global route's time (26 minutes without overflow at 40%, 62 minutes with it at 52%), so the
  congestion cures of the 52% core also cut time.
- The timing-driven placement adds 38 minutes and saves the place stage's 31,000 repair buffers. It also adds to
  CI, which runs the flow through global placement.
- The hand-off's four timing sessions could run two at a time where memory allows; they are serialized now.
- The sign-off's timing group is the command's own and is not cut by the project.

CI
--

CI passed in 3,625 s on the landing of commit 85a3d04, against the aim of about 20 minutes. The flow's own logs of
the revised RTL's 52% build (rev52) give its main parts:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis (Yosys, ``time:`` at the end of its log)
     - 174 s
   * - floorplan, macros, pins, grid and scan swap
     - about 1 min
   * - global placement (``global placement took 2843 s``), with the scan stitch, tie cells and legal placement
     - about 50 min
   * - early sign-off on the placed database, floorplan check and its three bad cases
     - a few minutes
   * - function checks (lock, design, bench, mutants, coverage), the remainder of the 3,625 s
     - about 7 min

The global placement alone is over twice the aim. It is timing-driven with four timing passes over about 135,000
cells, and its first pass spends some 20 minutes rebuffering 112,000 driver pins; placement by wire length took
about 9 minutes but left 31,000 repair buffers and 40,831 overflowed tracks at global route on the 52% core
(runs/gse-place-td.rst). CI runs the flow as it is, so its time follows the design's size.

Cut: ``make ci`` now runs the function checks beside the flow (``-j2``), since they share no files, which saves
their 7 minutes. CI then takes about as long as synthesis and global placement. Not cut: the number of timing
passes, which would first have to be judged at global route on the 52% core.
