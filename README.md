# uop_cache

`uop_cache` is the micro-op cache with vector micro-op expansion that sits
between decode and rename in each core of a 96-core server processor. It looks
up every fetch address, streams up to four chained lines of cached 64-bit
micro-ops at 8 micro-ops a cycle on hits, and on misses cracks RISC-V vector
instructions by the current vtype and VL, delivers the micro-ops and installs
them as lines. The L2 refill bus passes through it in two register stages. It
is one flat ASAP7 block at 850 MHz (SS, 0.63 V, 100 C) with 12 fakeram macros,
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed design, cells coloured by unit](runs/placement.png)

The placed base revision is shown above: the eight data macros in one row
across the top as four facing pairs with the compaction slices in their
channels, the tag, link and template macros in the second row, the refill
stages in the west and east columns, and the decode queue, cracker and line
builder in the south band.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it. The design is **not signed off**. The
flow reaches GDS from `make final`, but no detailed routing has ended yet (run
07's was stopped, and run 08's single capped pass was still running when this
table was written), so no routed database, GDS or full sign-off run exists, and
the ECO revisions do not exist yet. Slack figures come from the flow's own
timing with estimated parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained hit delivery | 8.0 micro-ops a cycle | 8.0 | bench, commit 01d34ce |
| Hit latency, fetch to rename | at most 6 cycles | 6 | bench, commit 01d34ce |
| Miss throughput, single-micro-op code | CRACK_WIDTH (2) instructions a cycle | 2.0 | bench, commit 01d34ce |
| Core clock 1.176 ns, setup at SS | WNS at least 0 | -28.5 ps (TNS -0.28 ns) at global route, on the `ren_ready` gating checks | run 08 |
| Hold at FF | at least 0 | -3.3 ps against the resizer's 15 ps margin at global route | run 08 |
| Port registers from the mean arrival | 5% of the period (58.8 ps) | 47.7 ps SS, 55.3 ps FF (placement estimate) | run 08, `make check-clock` |
| Cell count | planned 47,000, bar 94,000 | 55,674 at synthesis, 80,682 after the tree and repair | run 08 |
| Utilization | 45% at placement | 45.7% placed, 50.8% after the tree and repair | run 08 |
| SLVT share | at most 28% of cells | 12.3% | run 08 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants, commit 01d34ce |
| Line and branch coverage | 90% | 99.8% and 99.6% | signoff coverage, commit 01d34ce |
| Equivalence, structure, crossings | clean | pass on the global-route netlist with the macro clock ECO | run 07, early sign-off |
| Static IR drop | within 3% a rail | not run yet | |
| Routing, DRC, LVS, extracted timing, power | clean | not run yet | |

Timing figures rest on the typical-only fakeram views with a 10% derate and
are estimates. Runs are listed in `runs/runs.rst`.

### Measured area and outline

After the clock tree and repair (run 08, global route), the standard cells
take 12,168 um2, the taps 213 um2 and the macros 16,606 um2 of the 57,047 um2
core (267.8 x 213.0 um), which is 50.8%. At 45% utilization the same cells and
macros need a core of 267.8 x 240.6 um, which gives a die of 65,519 um2
(`make check-util`). That outline is the bound for `die_area_um2`.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks that the generated test cases match the reference model, runs the
four-state reset simulation, runs the sign-off command on the lock, the design
description, the twelve testbench runs, coverage and the mutants, and takes
the flow through synthesis, floorplan and placement, then holds the placed
database to the floorplan and scan rules and runs the early sign-off on it.
A clean-clone run of `.ci/run` with an empty HOME took 1,120 s on this
machine at commit a86436e, beside a routing run on 10 threads. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages, each saving its database under `build/flow`; `final` writes the GDS |
| `make signoff` | rebuilds every stage whose inputs changed, runs the own checks and then the whole sign-off |
| `make views` | the hand-off views of the final database in `build/views` (below) |
| `make own-checks` | scan shift through every chain, SLVT share, utilization and the clock report, on `CHECK_DB` (default the final database) |
| `make four-state` | the four-state reset simulation in Icarus |
| `make cases` | regenerates `tests/cases` from `model/uop_model.py` |
| `make model` | the two Murphi protocol models (outside CI; installs Debian's `rumur`) |
| `make picture` | writes `runs/layout.png` from the final database with `scripts/layout_picture.tcl` |

A stage reruns when the content of its scripts or sources changes, not their
dates, because each stage depends on a stamp that holds their digest.

### Own checks

The sign-off command covers most targets. The checks below cover the rest,
and each was seen to fail on a bad input (runs/own_checks.rst,
runs/four_state.rst, runs/06_clock_tree.rst).

| Check | Script | Fails when |
|---|---|---|
| scan shift | `scripts/scan_shift.py` | a chain traced in the database is cut, forks or shifts a wrong bit in Icarus |
| four-state reset | `scripts/four_state.sh` | a control output is X or Z after reset |
| SLVT share | `scripts/vt_share.tcl` | SLVT cells exceed 28% of standard cells |
| utilization | `scripts/utilization.tcl` | a cell is unplaced or utilization exceeds 60% |
| clock report | `scripts/clock_report.tcl` | a port register lies over 5% of the period from the mean arrival, at either corner |

Hit latency is a goal of the limits and is judged by the sign-off command from
the bench's figure, so it has no script of its own.

### Hand-off views

`make views` writes the hand-off views of the final database into
`build/views/` and reads each of them back. It does not run the flow, and a
missing database stops it with a message. The views are listed below.

| File | Contents |
|---|---|
| `uop_cache.gds` | the flow's final GDS |
| `uop_cache.lef` | abstract with the pins and the occupied layers blocked |
| `uop_cache.v` | netlist without taps, fillers and decaps |
| `uop_cache_slow.lib`, `uop_cache_fast.lib` | timing models of the functional mode, each written with only its own corner loaded and without input drivers |
| `uop_cache_slow.spef`, `uop_cache_fast.spef` | OpenRCX extraction with the platform's rules, identical because ASAP7 has one rule set |
| `uop_cache_func.sdc`, `uop_cache_shift.sdc` | the constraints of each mode as sign-off reads them, in ps |

Model timing rests on the typical-only fakeram views and is an estimate.

## Tools

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, the ASAP7 kit (`$PDK_ROOT`) and the
sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff` counts as
signed off. Open items stand in `signoff/pending` and `tb/pending`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the project's own macro model |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | test inputs generated by the reference model |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the ORFS configuration and the project's Tcl hooks |
| `scripts/` | the floorplan and scan rule check and the own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the table of runs, run records and pictures |

## RTL freeze

The RTL is frozen at commit 526a7f0, whose change to `rtl/rp_if.v` came from a
failing gate-level bench (a write acknowledge reloaded `rp_rdata`, which the
interface forbids). Later RTL changes need a reason from a report, a review or
a failing test. Coverage joins CI from this commit on.

## Open items and known weaknesses

The following are known and not yet closed:

- The sign-off command's RTL comparison fails on the global-route netlist
  and on the synthesised netlist alike: registers find no partner and the
  registers fed by them cannot be matched (run 07). Equivalence of the two
  netlists and every gate-level bench run pass, so synthesis renaming is the
  likely cause, not yet confirmed. Keeping flip-flop names through synthesis
  is the next step.
- Detailed routing of run 07 ended its first pass after 55 minutes with
  44,380 violations and was stopped in its second. The cause, most likely the
  hold buffers packed into the refill columns or pin access at the data
  macros, was not traced.
- The refill columns are too narrow for the hold buffers of the refill inputs:
  after hold repair the west fence held 3,214 cells, legalization moved cells
  by up to 60 um and hold fell from +15 ps to -79.5 ps before global routing
  repaired it again (run 08).
- Setup misses by 28.5 ps at global route on the slice clock-gate enables that
  `ren_ready` drives (run 08).

- The set-pipeline model keeps a miss at the head of the outcome queue until its
  install ends. The RTL takes it off when the cracker starts the block; that
  order was not model-checked. The checked model has one way in each bank.
- After a reset every line that was never installed records head way 0, so
  while the chain at way 0 waits in the outcome queue none of those lines
  counts as free. The install rules of the specification (section 7.7) can be
  read to call them free. This costs capacity, not function, and was found by
  reading `line_builder.v`, not by simulation.
- With registers started at random in Verilator, the assertion at
  `deliver.v` line 221 fires in the first cycle, because `core_reset_n`
  itself starts high. The bench starts from zeroed registers and is not
  affected.
- The kit's Verilog models of fakeram_256x128 and fakeram_256x64 OR each write
  into the old word. The sign-off command corrects them; any other simulation
  of the RTL needs plain-write models.
- Every timing figure rests on the typical-only fakeram views with a 10%
  derate and is an estimate.
