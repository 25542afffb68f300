# Fredonia-GSE

Fredonia-GSE is the gather-scatter engine of a near-memory DIMM buffer chip. It takes 128-bit descriptors from the
host (contiguous, strided and indexed gathers and scatters of 8-byte elements), merges elements that share an open
DRAM row and 64-byte burst, issues column requests to a DDR5 controller, packs gathered words into dense 64-byte
lines and merges scattered words in a write-combine buffer. Every word in DRAM carries a SEC-DED (72,64) code. The
block is one flat level, `gse`, on ASAP7 for the long-life grade at 800 MHz, with nine kit SRAM macros.

![Routed layout](doc/figures/gse_routed.png)

*Routed layout of the third pass, run gse-final-1 (the final stage on the detailed route gse-droute-1, with the ECO
stage left out), drawn by flow/picture.py with --wires: wires and power straps of the top cell, with the macros'
outlines; the write-combine macros on the left, the index buffer in the centre, the metadata and assembly register
files on the right. The placed layout of the second pass (run gse-place-6) is in doc/figures/gse_placed.png.*

## Targets and results

Function figures come from `signoff run --only lock,design,bench,mutants,coverage` on the RTL and bench of commit
b8e290a, the RTL freeze, which later commits leave unchanged (run rtl-freeze in runs/). Layout figures come from the
third pass on the frozen RTL, at 40% starting utilization: placement with the flow of commit 8b24c19 (gse-place-6),
the tree and its balancing with that of c426bbd (gse-balance-5), global route with that of 98c2eb2 (gse-groute-8),
detailed route with that of 522f7d8 (gse-droute-1), and the final stage with that of b871344 on the detailed route,
the ECO stage left out (gse-final-1). The sign-off figures come from `signoff run signoff/gse.toml -D
build=build/gse-noeco` on gse-final-1 with the configuration of commit b871344 (run gse-signoff-1). Items
marked open are listed in `signoff/pending` or below.

| target | specification | measured | status | run, commit |
|---|---|---|---|---|
| RTL bench, 12 runs | BENCH PASS | all pass | met | rtl-freeze, b8e290a |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | met | rtl-freeze, b8e290a |
| coverage (lines, branches) | 90%, 90% | 99.5%, 99.2% | met | rtl-freeze, b8e290a |
| gather elements per kcycle | 4000 | 2000 (LANES 2) | open | rtl-freeze, b8e290a |
| dense lines per kcycle | 500 | 250 (LANES 2) | open | rtl-freeze, b8e290a |
| column requests per kcycle | 1000 | 1000 | met | rtl-freeze, b8e290a |
| write-combine merges per kcycle | 500 | 250 (LANES 2) | open | rtl-freeze, b8e290a |
| read to dense line | at most 10 cycles | 10 cycles (reversed returns included) | met | rtl-freeze, b8e290a |
| placed cells (fill and taps aside) | about 50,000 (estimate) | 183,231 routed | missed | gse-final-1, b871344 |
| clock insertion at SS, aged | at most 350 ps | 509.7 ps routed and extracted (422.8 ps after balancing, placement estimate) | missed | gse-final-1, b871344 |
| clock skew at SS, aged | at most 80 ps | 128.8 ps routed and extracted (43.7 ps after balancing) | missed | gse-final-1, b871344 |
| setup at SS with aging | at least -62 ps after the tree, 0 at sign-off | -85.8 ps after the tree; -609.2 ps routed (TNS -256.8 ns) | missed | gse-balance-5, c426bbd; gse-final-1, b871344 |
| hold at SS and FF | 0 ps | -80.8 ps routed (TNS -8.2 ns), ECO not run | missed | gse-final-1, b871344 |
| SLVT share | at most 25% of cells | 17.24% | met | gse-final-1, b871344 |
| utilization, routed | | 50.69% of the core | | gse-final-1, b871344 |
| global route overflow, third pass | none before detailed route | 1,041 edges after 2 x 15 passes (595 on M6), in one column | missed | gse-groute-8, 98c2eb2 |
| detailed route violations | none | 8 after 15 passes (M6, beside a VSS strap) | missed | gse-droute-1, 522f7d8 |
| scan shift, 12 chains, final netlist | every chain flushes | 12 of 12 (25,036 flops, 2,784 cycles) | met | gse-final-1, b871344 |
| four-state reset, control outputs, final netlist | none unknown | 12 of 12 known | met | gse-final-1, b871344 |
| clock layers above the leaves | M6 and M7 only | 2,473 nets, each with some wire below M6 (2,168 um in all, 14,038 um on M6 and M7) | missed | gse-final-1, b871344 |
| full sign-off | SIGNOFF PASS | not signed off: structure, gatesim (since fixed), LVS, DRC and crossings failed, power passed; timing, IR drop and routing had not ended when this was committed | missed | gse-signoff-1, b871344 |

## Status

RTL freeze: the RTL is frozen at commit b8e290a (runs/rtl_freeze.rst). A later RTL change needs a reason from a
report, a review finding or a failing test.

Closed: the specification and plan (doc/), the two protocol models, the full RTL at LANES 2 with the review cases
R1 to R21 tested, the self-checking bench with mutants and coverage (both in CI), the constraints by mode with the
grade script, and the flow from synthesis to GDS, with the project's scan shift, reset, clock, layer and cell-share
checks and their self-tests. The third pass reached a routed, filled database and a GDS, and the whole
`signoff run` has run on it (gse-signoff-1).

Open:

- The design is not signed off. The whole `signoff run` (gse-signoff-1) had not ended when this was committed; of
  its checks that had, structure, gatesim, LVS, DRC and crossings failed and power passed (runs/gse-signoff.rst), and each
  miss that still stands is in `signoff/pending` with its figure. Timing, IR drop and routing were still running. The run judged the final stage on the detailed route with the
  ECO stage left out (`make final-without-eco`), since the ECO stage did not finish in the time there was
  (runs/gse-final.rst). `make signoff` from a clean checkout, which goes through the ECO stage, has not been run to
  its end.
- Global routing of the third pass kept 1,041 overflowed edges, all in one column around the write-combine entry
  lines (gse-groute-8), and the pass was taken on to detailed routing regardless, to reach a first GDS. The stage
  gives all clock nets M6 and M7, leaf nets too, which may be the cause; that is read from the congestion report,
  not tested. Detailed routing converged to 8 violations on M6 beside a VSS strap (gse-droute-1), which the
  sign-off's LVS reads as 4 shorts.
- Timing on the routed and extracted database: setup -609.2 ps (TNS -256.8 ns), from rank_avail into request_line,
  and hold -80.8 ps (TNS -8.2 ns). The ECO stage repaired slew, load and hold in 4 minutes, but its incremental
  global route of the 22,046 nets around the moved cells ran 43 minutes on one thread without finishing and was
  stopped (gse-eco-1). 19,905 pins break the slew or load limits before that repair, many at the outputs of hold
  delay chains.
- The kit deck's sampled DRC fails four rules that stock blocks do not break: M6.W.2 (143 markers of an M6 shape
  over 640 nm tall), V7.M7.EN.1 (32), V1.S.2 (3) and M6.S.1 (2). The M6 and V7 markers may come from the power grid's
  via stacks between M5 and M8; not yet traced.
- Gate-level simulation failed in gse-signoff-1: every run from the three random starts failed and every run from
  all ones passed, on both netlists, and the RTL bench failed the same way from a random start. The cause was in
  the bench. Verilator evaluated both arms of a wide ?: on the memory models, and its read inserted each unwritten
  burst with the array's default value, so the controller model and the reference model disagreed from a random
  start, and from the usual zero start unwritten memory was checked against zeros. Commit df13909 fixes both
  models' reads and starts the design assertions once the reset synchronizer has acted. With it, bench (16 of 16), coverage,
  mutants and gatesim (24 of 24 runs, both netlists) pass (gse-signoff-bench-2, commit 675aa0c).
- Crossings fail on the final netlist: the [[crossing]] entries name the RTL's registers, which the netlist calls
  *_reg, and a scan chain runs from the APB reset synchronizer's first stage into apb_pready_reg. The scan
  stitching must leave synchronizer stages out of the chains.
- Clock insertion misses the 350 ps cap: 509.7 ps routed and extracted (skew 128.8 ps, latest in write-combine entry
  line 40, inside the overflowed column), 422.8 ps after balancing on placement estimates. Global routing dropped
  the trunk's wide rule on clock_trunk_3_output (GRT-0273). Ten tree variants were tried (runs/gse-clock-attempts.rst), and the best of
  them is in the third pass. What limits it is the resistance of the trunk and H-tree, about 218 ps to the taps.
- The cell count is far above the estimate (123,198 synthesized cells at LANES 2, 145,310 at LANES 4; see
  runs/trial_synthesis.rst). LANES is set to 2, the nearest, so the gather element, dense line and merge rates are
  half of the goals in the locked limits, which assume LANES 4. The three goals are listed in `signoff/pending`.
- Flat timing across a hierarchy does not apply: the block is flat.
- Placement goes by wire length and congestion, because the timing-driven placer did not finish its first timing
  iteration on this netlist.
- Detailed routing stops after 15 search-and-repair passes, to bound a first pass. The 8 violations it left stand in
  the router's report and in the sign-off.
- Three mutants survive (27 of 30 are caught, above the bar of 26): the merge's lane-hit flag and the recent-bank
  eviction change only the order of requests, which the specification leaves free, and one clock-gate enable changes
  only power. No port shows them, so no bench check was added.
- The rank selector ranks row hits as they stand at the start of each cycle, so a grant's row-hit update counts
  from the next pick. A transposed gather (one word position over eight lines) needs up to four requests per burst.
- CI took about 30 minutes from a clean checkout of the freeze commit, coverage included, over the 20 aimed at,
  because the netlist is 2.5 times the planned size.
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
`make final` (each flow stage, rerun when its inputs' content changes; `final` writes the GDS and the routed
picture), `make signoff` (the flow to GDS, `signoff run signoff/gse.toml` and every project check below),
`make signoff-function` (function checks with coverage), `make final-without-eco` (the final stage on the detailed
route, ECO left out, in build/gse-noeco, judged by `signoff run signoff/gse.toml -D build=build/gse-noeco`). After a change that moves the main figures,
`make signoff SIGNOFF_FLAGS=--record` writes them to runs/signoff.csv, which the sign-off's record check compares with.

The project checks, on `build/gse/final.odb` and its netlist unless `CHECK_ODB` or `GSE_NETLIST` says otherwise,
each with a `-selftest` twin that must see it fail: `make scan-shift` (a pattern through all twelve chains in
Verilator), `make reset-sim` (Icarus from all-unknown, no control output unknown after reset), `make clock-report`
(insertion and skew at SS with the grade, 350 ps and 80 ps), `make clock-layers` (every clock net above the leaves
on M6 and M7 only), `make cell-share` (SLVT share at most 25%, and utilization). scripts/read_to_line.py prints the
bench's read-to-line figures from the sign-off report.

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
