# Fredonia-GSE

Fredonia-GSE is the gather-scatter engine of a near-memory DIMM buffer chip. It takes 128-bit descriptors from the
host (contiguous, strided and indexed gathers and scatters of 8-byte elements), merges elements that share an open
DRAM row and 64-byte burst, issues column requests to a DDR5 controller, packs gathered words into dense 64-byte
lines and merges scattered words in a write-combine buffer. Every word in DRAM carries a SEC-DED (72,64) code. The
block is one flat level, `gse`, on ASAP7 for the long-life grade at 800 MHz, with nine kit SRAM macros.

![Placed layout](doc/figures/gse_placed.png)

*Placed design of run gse-place-5, drawn by flow/picture.py: the write-combine macros on the left facing east, the
index buffer in the centre, and the metadata and assembly register files in two facing columns on the right.*

## Targets and results

Function figures come from `make ci-function` on a clean checkout of commit b335152, whose RTL and bench are those
of this commit, and coverage from `signoff run --only coverage` on the same checkout. Placement figures come from run
gse-place-5 (runs/), made on the RTL of b335152 with the flow scripts of the work tree then, which differ from the
committed ones in comments and stage settings; CI reruns the committed scripts through global placement. Items
marked open are listed in `signoff/pending` or below.

| target | specification | measured | status | run, commit |
|---|---|---|---|---|
| RTL bench, 12 runs | BENCH PASS | all pass | met | ci-function, b335152 |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | met | ci-function, b335152 |
| coverage (lines, branches) | 90%, 90% | 99.5%, 99.2% | met | coverage, b335152 |
| gather elements per kcycle | 4000 | 2000 (LANES 2) | open | ci-function, b335152 |
| dense lines per kcycle | 500 | 250 (LANES 2) | open | ci-function, b335152 |
| column requests per kcycle | 1000 | 1000 | met | ci-function, b335152 |
| write-combine merges per kcycle | 500 | 250 (LANES 2) | open | ci-function, b335152 |
| read to dense line | at most 10 cycles | 9 cycles | met | ci-function, b335152 |
| placed cells (taps aside) | about 50,000 (estimate) | 155,043 | missed | gse-place-5 |
| setup at SS with aging, placed, ideal clocks | at least -62 ps | +2.76 ps (hold +9.06 ps) | met | gse-place-5 |
| data slew, placed | 100 ps | 56 inner pins up to 105 ps | open | gse-place-5 |
| SLVT share (synthesis) | at most 25% of cells | 12.9% | met | gse-place-5 |
| starting utilization, aspect | 52%, 1.6:1 | 51.5%, 1.60:1 (core 280.4 x 175.0 um) | met | gse-place-5 |
| clock insertion, skew, trunk layers | 350 ps, 80 ps, M6 and M7 | not built yet | open | |
| routing, GDS, DRC, LVS, IR drop, power | sign-off | not run yet | open | |

## Status

Closed: the specification and plan (doc/), the two protocol models, the full RTL at LANES 2, the self-checking
bench with its twelve runs, mutants and coverage, the constraints by mode with the grade script, and the flow from
synthesis through placement, with the early sign-off on the placed database.

Open:

- The design is not signed off. The clock tree, routing, GDS and the whole `signoff run` are the next stage, with
  the project's own scripts for scan shift, clock insertion and skew, clock layers and the four-state reset
  simulation. Icarus 13 does not read the RTL as written (packed array parameters, concurrent assertions), so the
  four-state simulation will run on the synthesized netlist.
- The cell count is far above the estimate (124,181 synthesized cells at LANES 2, 145,310 at LANES 4; see
  runs/trial_synthesis.rst). LANES is set to 2, the nearest, so the gather element, dense line and merge rates are
  half of the goals in the locked limits, which assume LANES 4. The three goals are listed in `signoff/pending`.
- Flat timing across a hierarchy does not apply: the block is flat.
- 56 inner pins stay over the 100 ps data slew limit after placement (up to 105 ps).
- Placement goes by wire length, because the timing-driven placer did not finish its first timing iteration on this
  netlist; setup is met by repair after it.
- Three mutants survive (27 of 30 are caught, above the bar of 26): the merge's lane-hit flag and the recent-bank
  eviction change only the order of requests, which the specification leaves free, and one clock-gate enable changes
  only power. No port shows them, so no bench check was added.
- The rank selector ranks row hits as they stand at the start of each cycle, so a grant's row-hit update counts
  from the next pick. A transposed gather (one word position over eight lines) needs up to four requests per burst.
- CI takes about 27 minutes (function checks 8, the flow with its checks about 19), over the 20 aimed at, because
  the netlist is 2.5 times the planned size.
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

It runs `signoff run signoff/gse.toml --only lock,design,bench,mutants`, then the flow through global placement
(which fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and the floorplan and scan check with its self-test.

Other targets: `make bench` (the bench runs alone), `make model` (the Murphi models), `make synth`,
`make floorplan`, ..., `make place` (each flow stage, rerun when its inputs' content changes),
`make signoff-function` (function checks with coverage).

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
