# Fredonia-GSE

Fredonia-GSE is the gather-scatter engine of a near-memory DIMM buffer chip. It takes 128-bit descriptors from the
host (contiguous, strided and indexed gathers and scatters of 8-byte elements), merges elements that share an open
DRAM row and 64-byte burst, issues column requests to a DDR5 controller, packs gathered words into dense 64-byte
lines and merges scattered words in a write-combine buffer. Every word in DRAM carries a SEC-DED (72,64) code. The
block is one flat level, `gse`, on ASAP7 for the long-life grade at 800 MHz, with nine kit SRAM macros.

![Placed layout](doc/figures/gse_placed.png)

*Placed layout of the second pass, run gse-place-6, drawn by flow/picture.py: the write-combine macros on the left
facing east, the index buffer in the centre, and the metadata and assembly register files in two facing columns on
the right. The first pass's layout after its tree (run gse-balance-3, 52% core) is in
doc/figures/gse_after_tree.png. No routed picture exists yet.*

## Targets and results

Function figures come from `signoff run --only lock,design,bench,mutants,coverage` on the RTL and bench of commit
b8e290a, the RTL freeze, which later commits leave unchanged (run rtl-freeze in runs/). Layout figures come from the
third pass on the frozen RTL, at 40% starting utilization: placement with the flow of commit 8b24c19 (run
gse-place-6), and the tree and its balancing with that of commit c426bbd (gse-balance-5). Global route figures come
from the second pass (gse-groute-2 and 6). Items marked open are listed in `signoff/pending` or below.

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
| placed cells (taps aside) | about 50,000 (estimate) | 171,101 after the tree | missed | gse-balance-5, c426bbd |
| clock insertion at SS, aged | at most 350 ps | 422.8 ps after balancing (placement estimate) | missed | gse-balance-5, c426bbd |
| clock skew at SS, aged | at most 80 ps | 43.7 ps after balancing (placement estimate) | met at this stage | gse-balance-5, c426bbd |
| setup at SS with aging, after the tree | at least -62 ps | -85.8 ps (TNS -2.3 ns) | missed | gse-balance-5, c426bbd |
| hold at SS and FF, after the tree | 0 ps | -76.0 ps before hold repair | open | gse-balance-5, c426bbd |
| SLVT share | at most 25% of cells | 18.48% | met | gse-balance-5, c426bbd |
| utilization after the tree | | 49.2% | | gse-balance-5, c426bbd |
| global route overflow, without hold delay cells | none before detailed route | none after 22 extra passes | met | gse-groute-2, 8b24c19 |
| global route overflow, with hold delay cells | none before detailed route | 1,012 edges after 15 passes (567 on M6) | missed | gse-groute-6, 73ac77b |
| scan shift, 12 chains | every chain flushes | 12 of 12 (25,036 flops) on the netlist after the tree | met before routing | gse-balance-4, 8b24c19 |
| scan shift, chains ordered by leaf driver | every chain flushes | 12 of 12 on the ordered netlist with hold delay cells | met before routing | copy of gse-balance-5, 2bcf72e |
| four-state reset, control outputs | none unknown | 12 of 12 known on the netlist after the tree | met before routing | gse-balance-4, 8b24c19 |
| clock layers above the leaves | M6 and M7 only | not routed yet | open | |
| routing, GDS, DRC, LVS, IR drop, power, full sign-off | SIGNOFF PASS | not reached | open | |

## Status

RTL freeze: the RTL is frozen at commit b8e290a (runs/rtl_freeze.rst). A later RTL change needs a reason from a
report, a review finding or a failing test.

Closed: the specification and plan (doc/), the two protocol models, the full RTL at LANES 2 with the review cases
R1 to R21 tested, the self-checking bench with mutants and coverage (both in CI), the constraints by mode with the
grade script, and the flow from synthesis through global route, with the project's scan shift, reset, clock,
layer and cell-share checks and their self-tests.

Open:

- The design is not signed off, and `make signoff` has not reached GDS. No pass has been detail-routed, so the ECO,
  fill, GDS and routed-picture steps and the whole `signoff run` have not run on this design. The third pass was
  in its global route stage when these figures were written.
- The first pass's core (52%) did not route. At 40% the second pass routed with no overflow (gse-groute-2), but hold
  repair then needed about 30,000 delay cells, and with them in, the route kept 1,012 overflowed edges after 15
  passes, most on M6, where the clock nets above the leaves and their via stacks crowd (runs/gse-groute.rst). On
  that route's parasitics setup was -514.3 ps and hold -124.6 ps, far worse than the placement estimates that the
  repairs were made on.
- Hold fails at about 15,600 endpoints before the route, most of them scan inputs, by up to 76 ps at FF. A bare QN
  to SI connection between flops on different leaf drivers cannot cover the clock derates, the hold uncertainty and
  the repair margin. repair_timing -hold took about a second a buffer here, so the global route stage inserts delay
  chains sized from each endpoint's slack, about 26,700 cells in the third pass. The stage now first orders each
  scan chain by leaf driver, which on a copy of gse-balance-5 left 5,179 endpoints and 12,255 delay cells, with the
  scan shift check passing on that netlist (runs/gse-balance.rst). No route has been run with the ordered chains.
  Endpoints whose setup fails too are left, among them the mc_rank_avail, mc_rd_valid, mc_req_grant and
  host_cpl_ready inputs.
- Clock insertion misses the 350 ps cap: 422.8 ps after balancing in the third pass, on placement estimates that do
  not see the trunk's 0.16 um wire. Ten tree variants were tried (runs/gse-clock-attempts.rst), and the best of
  them is in the third pass. What limits it is the resistance of the trunk and H-tree, about 218 ps to the taps.
- Setup after the tree misses by 85.8 ps (TNS -2.3 ns) with a setup repair bounded to 100 iterations. The worst
  paths are register to register into request_line and out_waddr, already -38 ps at placement, and the enables of
  the split clock gates, whose logic stays where the original gate was placed (runs/gse-setup-after-tree.rst).
- The cell count is far above the estimate (123,198 synthesized cells at LANES 2, 145,310 at LANES 4; see
  runs/trial_synthesis.rst). LANES is set to 2, the nearest, so the gather element, dense line and merge rates are
  half of the goals in the locked limits, which assume LANES 4. The three goals are listed in `signoff/pending`.
- Flat timing across a hierarchy does not apply: the block is flat.
- Placement goes by wire length and congestion, because the timing-driven placer did not finish its first timing
  iteration on this netlist.
- Detailed routing stops after 15 search-and-repair passes, to bound a first pass. Violations it leaves would stand
  in the router's report and in the sign-off.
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
`make signoff-function` (function checks with coverage). After a change that moves the main figures,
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
