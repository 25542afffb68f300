# Fredonia-GSE

Fredonia-GSE is the gather-scatter engine of a near-memory DIMM buffer chip. It takes 128-bit descriptors from the
host (contiguous, strided and indexed gathers and scatters of 8-byte elements), merges elements that share an open
DRAM row and 64-byte burst, issues column requests to a DDR5 controller, packs gathered words into dense 64-byte
lines and merges scattered words in a write-combine buffer. Every word in DRAM carries a SEC-DED (72,64) code. The
block is one flat level, `gse`, on ASAP7 for the long-life grade at 800 MHz, with nine kit SRAM macros.

![Floorplan](doc/figures/gse_floorplan_52.png)

*Floorplan of the RTL with the burst path at 52% starting utilization after the balanced clock tree (run
gse-balance-16, flow of commit d7ee40e), drawn by `make floorplan-picture` (flow/floorplan_dump.tcl and
flow/floorplan_picture.py): the macros, each unit's region as the unit with the most registers in each 6 um square,
and the clock from its entry at the bottom-left corner through the trunk, the H-tree and the quadrant inverters to
the 24 taps, each buffer joined to its driver by two straight pieces. The routed layout of the eighth pass (40% core, run gse-final-8) is
doc/figures/gse_routed_pass8.png.*

## Targets and results

Two netlists stand in this table. The routed figures come from the eighth pass, built from the frozen RTL at 40%
starting utilization with the flow of commit 0ae50b6 (synthesis gse-synth-4 to final stage gse-final-8; records in
runs/). Its hand-off views and end-of-life timing reports were made by `make handoff` at commit 6c0c82f
(gse-handoff-1). The 52% passes on the frozen netlist (gse-place-12 to gse-groute-18) and on the revised RTL of
commit 1841eda (gse-synth-6 onwards) have reached global route, and the revised RTL's 52% pass has one routed and
extracted database without the ECO stage (gse-droute-9 and gse-final-noeco-1, flow of commit e21fcea), which is
where the table quotes them. The gate-enable change (commit 6004197) has the 52% core's latest routed and
extracted database without the ECO stage (gse-droute-10 and gse-final-noeco-2, flow of commit e21fcea), which the
table quotes for routing and the clock. The new clock tree (commit d7ee40e) has been run to global route on the revised
netlist (gse-clock-tree52) and on the netlist with the burst path (gse-synth-7 to gse-groute-20). Two RTL changes followed (commit 6004197, gate enables
and the request copy, run to global route as gse-synth-8 to gse-groute-21; commit ee06bbc, the candidate cycle of the
rank selector). Function figures come from `signoff run --only lock,design,bench,mutants,coverage` on commit
55b4678 (run bench-faults-function: the RTL of commit 50ca941 with the bench's pick-order and post-reset cases). Items marked open are listed
in `signoff/pending` or below.

| target | specification | measured | status | run, commit |
|---|---|---|---|---|
| RTL bench, 12 runs | BENCH PASS | all pass | met | bench-faults-function, 55b4678 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | met | bench-faults-function, 55b4678 |
| coverage (lines, branches) | 90%, 90% | 99.80%, 99.69% | met | bench-faults-function, 55b4678 |
| gather elements per kcycle | 2000 at LANES 2 | 2000 | met | bench-faults-function, 55b4678 |
| dense lines per kcycle | 500 | 500 | met | bench-faults-function, 55b4678 |
| column requests per kcycle | 1000 | 1000 | met | bench-faults-function, 55b4678 |
| write-combine merges per kcycle | 500 | 500 | met | bench-faults-function, 55b4678 |
| read to dense line | at most 10 cycles from acceptance | 10 (11 from first presentation, reported) | met | bench-faults-function, 55b4678 |
| starting utilization | 52% | 51.6% on the current RTL (the core's height is set by the register-file column on the macro grid), not yet routed; 40% in the eighth pass | open | gse-synth-9, ee06bbc; gse-final-8, 0ae50b6 |
| die area | at most 54,100 um2 | 69,242 um2 (eighth pass); 53,061 um2 for the frozen netlist at 52%; 56,905 um2 for the revised netlist at 52%; 59,542 um2 with the burst path at 52%; 60,883 um2 (309.7 x 196.6 um) on the current RTL | missed | gse-final-8; gse-synth-5, faab10c; gse-synth-6, 1841eda; gse-synth-7, 9404e8a; gse-synth-9, ee06bbc |
| placed cells (fill and taps aside) | about 50,000 (estimate) | 150,613 synthesized on the current RTL (145,012 with the burst path, 135,580 before it); 196,907 routed (eighth pass) | missed | gse-synth-9, ee06bbc; gse-synth-7, 9404e8a; gse-final-8 |
| setup at SS with aging, placed | 0 | +6.9 ps placed and +1.7 ps after the balanced tree with the gate-enable change (gse-place-17, gse-balance-17, 6004197); +0.57 ps on the revised RTL at 52% after the balanced tree (gse-balance-15), +5.8 ps placed (the coalescer's selection and merge paths out of the worst 20); +7.1 ps on the frozen netlist at 52% placed by timing, -17.9 ps by wire length | met | gse-balance-15, gse-place-15, 584ed56; gse-place-13; gse-place-12, faab10c |
| setup at SS with aging, global route | 0 | -96.8 ps with the candidate-cycle change (TNS -6.4 ns, no overflow), worst inside the coalescer's selector; -279.0 ps with the gate-enable change (TNS -51.1 ns, 169 overflowed tracks), led by the presented entry's exclusion in the coalescer's candidate cycle (220 endpoints), then the rotator's offset select (-92.5 ps) and the merge words' hold multiplexers (-107.0 ps); the merge-word and reset gate-enable paths are gone. -248.6 ps with the burst path and the new tree at 52% (42 overflowed tracks, TNS -19.9 ns), worst the write-combine head's burst mask into the merge-word clock gate enables across the die, then the coalescer's request line into its present flags (-135.0 ps) and the core reset copy into the address generator's gate enables (-123.6 ps); the hit lookup and scatter port paths are gone from the worst. -116.7 ps on the revised RTL with the new tree; -204.8 ps on the revised RTL at 52% (132 overflowed tracks), worst the write-combine hit lookup and the scatter inputs; the coalescer's paths are no longer among the worst | missed | gse-groute-22, ee06bbc; gse-groute-21, 6004197; gse-groute-20, d7ee40e; gse-clock-tree52; gse-groute-19, 584ed56 |
| setup at SS with aging, routed | 0 | -410.7 ps at 52% with the gate-enable change, extracted, without the ECO (TNS -143.5 ns; worst the presented entry's exclusion in the coalescer's selector, which commit ee06bbc moves out; flow report); -325.0 ps on the revised RTL without the ECO; -261.3 ps in the eighth pass's end-of-life report; sign-off on gse-final-6: -561.7 ps | missed | gse-final-noeco-2, 6004197; gse-final-noeco-1, e21fcea; gse-handoff-1 on gse-final-8, 6c0c82f; gse-signoff-7 |
| hold at SS and FF | 0 ps | -69.7 ps at FF at 52% without the ECO (host ready inputs; flow report); +17.8 ps at SS and -7.7 ps at FF (2 endpoints) in the eighth pass's end-of-life reports; sign-off on gse-final-6: -130.3 ps at FF | missed | gse-final-noeco-2, 6004197; gse-handoff-1 on gse-final-8; gse-signoff-7 |
| clock insertion at SS, aged | at most 350 ps (190 to the taps, 130 below them, 30 margin) | 410.3 ps with the new tree routed and extracted at 52% (281.1 ps to the tap, 129.2 ps below it); the global-route estimate was 272.2 ps, about 90 ps optimistic on the trunk. Old tree at 52%: 477.6 ps; eighth pass: 484.6 ps | missed | gse-final-noeco-2, 6004197 (tree of d7ee40e); gse-final-noeco-1; gse-final-8 |
| clock skew at SS, aged | at most 80 ps | 72.5 ps with the new tree routed and extracted at 52%; 77.6 ps in the eighth pass | met | gse-final-noeco-2, 6004197; gse-final-8, 0ae50b6 |
| SLVT share | at most 25% of cells | 19.22% (37,854 of 196,907) | met | gse-final-8, 0ae50b6 |
| global route overflow | none before detailed route | none at 40%; at 52%, 40,831 placed by wire length, 2,166 placed by timing, 90 with the scatter data pins moved east of the write-combine macros, 132 on the revised RTL, 32 with the new clock tree, 42 with the burst path and the new tree, 169 with the gate-enable change, none with the candidate-cycle change (not yet routed) | open at 52% | gse-groute-15; gse-groute-16, gse-groute-17; gse-groute-18, ac01d17; gse-groute-19; gse-clock-tree52, d7ee40e; gse-groute-20, d7ee40e; gse-groute-21, 6004197 |
| detailed route violations | none | 19 markers at 52% after 15 passes, all at the index SRAM's lower-left pin edge among hold cells (no ECO or reroute); 1,545 in the revised RTL's route | missed | gse-droute-10, 6004197; gse-droute-9, e21fcea |
| scan shift, 12 chains, final netlist | every chain flushes | 12 of 12 (25,031 flops) | met | gse-final-8, 0ae50b6 |
| four-state reset, control outputs | none unknown | 12 of 12 known (also on the revised RTL's synthesis) | met | gse-final-8, 0ae50b6 |
| clock layers above the leaves | M6 and M7 apart from the via stacks at pins | new tree routed: 808 of 824 nets fail, with short pieces on M2 to M5 at their pins and 267 short nets with no M6 or M7 wire; eighth pass: 4,350 of 4,395 | missed | gse-final-noeco-2, 6004197 (check of commit 76b5352); gse-final-8 |
| LVS | clean | 5 shorts at the same SRAM pin edge (the seventh pass was clean) | missed | gse-signoff-9 on gse-final-8 |
| DRC, kit deck, sampled | clean | no marker in the judged rules in 143 windows; 63,494 markers in 16 rules that stock blocks break too are not judged | met in the judged rules | gse-signoff-9 on gse-final-8 |
| crossings | every crossing of its scheme | all pass | met | gse-signoff-4, gse-final-3 |
| IR drop, static | at most 3% | VDD 1.47%, VSS 1.50% (40% core; not measured at 52%) | met at 40% | gse-signoff-4, gse-final-3 |
| clock port skew, clock slew (sign-off clocks group) | 62.5 ps, 60 ps | 107.1 ps, 126.7 ps | missed | gse-signoff-7 on gse-final-6 |
| hand-off views | built and read back | GDS, LEF, Liberty at SS aged and FF, netlists, SPEF, SDC: all read back | met, on a database that is not signed off | gse-handoff-1, 6c0c82f |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL (21 groups passed; routing, drc, lvs, slack, clocks, electrical, goals open) | missed | gse-signoff-7 on gse-final-6, 3b36ece |

## Status

The design is not signed off, and release 1.0 has not been tagged, because no `make signoff` from a clean checkout
has produced these figures.

Closed:

- The specification, plan and review table (doc/), revised for the split rank selection, the two-cycle merge, the
  burst path, the rules for clock gates, ports and long routes, the 52% outline and the clock budget, with review
  rows R22 to R35 and a testbench case or run for each.
- The burst path for contiguous descriptors (commit 9404e8a): dense lines and merges at 500 per kcycle, with the
  write-combine hit lookup registered as a compare vector and one port register per scatter data bit; bench,
  coverage and mutants pass (burst-function2).
- The clock tree restructured to the plan's budget (commit d7ee40e, runs/gse-clock-tree52.rst): 24 taps with two
  buffer levels below each, 190 delay cells instead of 2,792, and the trunk rule's own parasitics in every estimate.
  At global route on the revised netlist it gives setup -116.7 ps (was -204.8), hold -11.3 ps (-48.9) and 32
  overflowed tracks (132).
- The revised RTL (commit 1841eda, records in runs/rtl_freeze.rst): the coalescer's split selection and two-cycle
  merge, and the port, gate-enable and long-route rules in the host interface, write path, read path and
  write-combine buffer. Bench, coverage and mutants pass, and it meets setup at 52% when placed (+5.8 ps) and after the balanced tree
  (+0.57 ps, against -134.9 ps for the frozen netlist's eighth pass).
- The row-hit table model on the split pipeline (1,202,973 states, no error, nine rules each seen to fail when
  turned off).
- Timing-driven global placement: it finishes (41 to 47 minutes) and cuts the global route's overflow at 52% from
  40,831 to 2,166 tracks and its wire by 29%.
- `make handoff` with read-back of every view, the end-of-life timing reports, the clock-layer report under the
  via-stack rule, and the integration notes.

- The gate enables of the plan's rule (commit 6004197): the merge-word gates open on registered copies of
  head_valid, each unit registers its own gate reset, and the coalescer's compares read a core-side copy of the
  request registers. At global route (gse-groute-21) none of the three former worst paths fails.
- The presented entry is left out at the end of the rank selector's candidate cycle (commit ee06bbc), with the same
  candidates in every cycle; function checks pass (rev55-function). At global route (gse-groute-22) setup is
  -96.8 ps (was -279.0) with no overflowed track; its detailed route was started at the end of the session.
- The bench checks that no request is presented after a core reset until a new descriptor comes, and the pick
  order within a rank (oldest read first among row misses, granted one at a time from settled state); each case
  fails on a copy of the RTL with a one-line fault that every run had passed before (runs/bench-faults.rst).
  Gate-level simulation of all twelve runs passes on the netlist of `make synth` (bench-faults-gatesim); the final
  netlist was not simulated, since no routed database exists on this machine.

Open:

- The gate-enable change at global route (gse-groute-21): setup -279.0 ps with 935 failing endpoints, led by the
  presented entry's exclusion inside the coalescer's selector (cured in commit ee06bbc, not yet judged at global
  route), the rotator's offset select in addr_gen (-92.5 ps) and the merge words' hold multiplexers in wcb
  (-107.0 ps); 169 overflowed tracks in the middle of the core (doc/figures/gse_congestion_52_rev54.png).
- Routing at 52%: the gate-enable change's detailed route (gse-droute-10, 6,442 s) ended with 19 markers, all at
  the index SRAM's lower-left pin edge among hold delay cells (1,545 in the revised RTL's gse-droute-9). Its final
  stage without the ECO (gse-final-noeco-2, doc/figures/gse_routed_52_rev54.png) reads setup -410.7 ps, hold
  -69.7 ps and 18,112 slew violators extracted, before the ECO stage, which has not run on it. The build cache of
  earlier sessions was lost with its machine, so this is the only routed database, and it was routed although its
  global route missed timing (runs/gse-groute.rst says why).
- The new clock tree routed: 410.3 ps of insertion against 350, of which 281.1 ps lie above the taps against 190;
  the trunk model at global route was about 90 ps optimistic. 808 of 824 nets above the leaves break the
  clock-layer rule with short pieces below M6 at their pins (runs/gse-clock-tree52.rst).
- The burst-path netlist with the new tree at global route (gse-groute-20, repeated exactly on a new machine as
  rev53): 42 overflowed tracks, hold -19.7 ps (6,688 hold cells), setup -248.6 ps, led by the gate-enable paths
  that commit 6004197 removes.
- The die-area goal: the revision added 12,385 synthesized cells, 11,000 of them in the coalescer's split
  selection, the burst path about 9,400 more, and the gate-enable and candidate-cycle changes about 5,600 more
  (gse-synth-9, 150,613 cells), so the outline is 60,883 um2 against 54,100.
- Two mutants survive: a staging compare bit whose value never occurs (write_path.sv:118), and a counter's
  clock-gate enable that changes only power (apb_regs_counter.sv:17). The testbench may not reach inside the
  design and the mutants are built without the RTL's assertions, so no idle-activity assertion can catch the
  second.
- A sparse scatter reaches 102 elements per kcycle against a ceiling of 500, with every read returned 24 cycles
  after its grant, limited by the merge reads in flight.
- The model of the table checks the plan's pipeline; the RTL chose otherwise in three places (rotating rank order,
  writes outside the table, the lookup's bypass), which the testbench covers.
- One `make signoff` takes about 13 hours (runs/gse-signoff-time.rst), longer than a working session, so passes are
  built stage by stage across sessions, each stage rerun only when its inputs' content changes.
- CI took 60 minutes (3,625 s) on its last landing, over the 20 aimed at: the timing-driven global placement takes
  about 50 of them (runs/gse-signoff-time.rst). The function checks now run beside the flow.
- Yosys's read_slang elaborated a cast loop index (`incoming[3'(b - 1)]`) wrongly, which the mutant run's check on
  Yosys's reading found; the RTL avoids that form now, and other cast indices were checked only through the bench
  runs on Yosys's reading (runs/rtl_freeze.rst).
- The global route differs slightly between runs of the same database on six threads (gse-groute-14 and 15).
- SRAM timing rests on the kit's typical-only views with a 10% derate, so every figure that involves a macro is an
  estimate.

## Tools

The project needs these tools, installed on the machine: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), and OpenROAD-flow-scripts' ASAP7 platform for the kit views (`$FLOW_HOME`). `make model` needs
Debian's `rumur` and a C compiler.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/gse.toml --only lock,design,bench,mutants,coverage`, then the flow through global placement
(which fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and the floorplan and scan check with its self-test.

Other targets: `make bench` (the bench runs alone), `make model` (the Murphi models), `make synth`,
`make floorplan`, ..., `make place`, `make cts`, `make balance`, `make groute`, `make droute`, `make eco`,
`make reroute` (the nets at the markers that the ECO stage's route left, and those of the cells next to them, routed
again), `make final` (each flow stage, rerun when its inputs' content changes; `final` writes the GDS and the routed
picture), `make signoff` (the flow to GDS, `signoff run signoff/gse.toml` and every project check below),
`make signoff-function` (function checks with coverage), `make handoff` (the hand-off views in
build/gse/handoff, each read back, with the end-of-life timing reports of `make eol-timing`), `make congestion-map`
(the global route's overflow drawn over the die), `make floorplan-picture` (the README's floorplan picture from
the balanced tree's database), `make final-without-eco` (the final stage on the detailed
route, ECO and reroute left out, in build/gse-noeco, judged by `signoff run signoff/gse.toml -D build=build/gse-noeco`). After a change that moves the main figures,
`make signoff SIGNOFF_FLAGS=--record` writes them to runs/signoff.csv, which the sign-off's record check compares with.

The project checks, on `build/gse/final.odb` and its netlist unless `CHECK_ODB` or `GSE_NETLIST` says otherwise,
each with a `-selftest` twin that must see it fail: `make scan-shift` (a pattern through all twelve chains in
Verilator), `make reset-sim` (Icarus from all-unknown, no control output unknown after reset), `make clock-report`
(insertion and skew at SS with the grade, 350 ps and 80 ps, and the budget's three parts), `make clock-layers` (every clock net above the leaves
on M6 and M7 apart from the via stacks at its pins), `make cell-share` (SLVT share at most 25%, and utilization). scripts/read_to_line.py prints the
bench's read-to-line figures from the sign-off report. scripts/path_flavours.tcl is a diagnostic that judges
nothing: the worst setup endpoints of a database with each path's SLVT and LVT cells and the capture clock's
arrival. `make clock-trace TRACE_SINKS='...' CHECK_SPEF=...` is a
diagnostic, not a check: it prints the clock path to each named sink, stage by stage, with each net's wire delay and
routed length per layer.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `gse.sv` is the top |
| models/ | behavioural models of the two kit SRAM macros |
| tb/ | testbench, reference model, DRAM controller model |
| model/ | Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes, and the grade script |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface specification, microarchitecture, integration notes, review table |
| runs/ | run table and records |
| tests/ | cases written for the project |
