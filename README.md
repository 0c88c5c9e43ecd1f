# uop_cache

`uop_cache` is the micro-op cache with vector micro-op expansion that sits
between decode and rename in each core of a 96-core server processor. It looks
up every fetch address, streams up to four chained lines of cached 64-bit
micro-ops at 8 micro-ops a cycle on hits, and on misses cracks RISC-V vector
instructions by the current vtype and VL, delivers the micro-ops and installs
them as lines. The L2 refill bus passes through it in two register stages. It
is one flat ASAP7 block at 850 MHz (SS, 0.63 V, 100 C) with 12 fakeram macros,
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placement of run 11, cells coloured by unit, macros named](runs/11_placement_units.png)

The placement of run 11 is shown above, with the cells coloured by unit. The
eight data macros stand in one row across the top as four facing pairs, with
the compaction slices spread down their channels, and the tag, link and
template macros stand in the second row. The refill stages take the west and
east columns, the line builder runs under the data row, and the valid array,
decode queue, context table, fetch lookup and cracker fill the space around
and below the second row. Routing pictures are kept in the run records.

## Targets and results

### Release 2.0 (run 21)

The RTL, the shift constraints and the bench changed after release 1.0,
from commit 4f22ad7 on: the block counts of the fetch lookup and the line
builder are 3 bits wide, an invalid line is free unless its recorded head
line is invalid and held, the gate enables of `rp_rdata` and the register
port's holding registers include `rp_rst_n`, and `scan_en` is timed in
shift (specification, sections 6.3, 7.7 and 10.2; integration notes,
section 5). Three bench cases (`order`, `certain_loop` and `rp_abandon`),
each chained after an existing run, failed on the RTL before 4f22ad7 and
pass on it, and the ECO patches were made again on the new base. A fourth
case, `reset_heads`, catches a line whose core reset does not load its
head way (mutant 102 of the draw, which had survived).

Release 2.0 is run 21 (`runs/21_release.rst`): one `make signoff
FLOW_THREADS=12 ECO_THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone at
commit f9165f0 with an empty build folder. Session stops and mends made
during the run stopped it five times, and the same command in the same
checkout went on from the saved stages each time, last at commit 07a9409.
Two mends changed ECO stages after their first run: the ECO revisions'
setup and hold repair on extracted wires (commit 04fbb87, sections 8 and
9 of the run record) and a last slew repair after it (commit 7dd8922,
section 13); a third mended a bench check that compared rp_rdata at the
first rp_clk edge with a value never sampled (commit 4c3eab4, section 10).
No stage of the base was made again after f9165f0, since none of its
inputs changed. The last resume ran the slew stage on both ECO
revisions, ECO A+B's checker cycle and final stage, the own checks and
the three sign-offs in order, and ended with exit 0. ECO A+B's two
pending rows of the first sign-off were taken out (commit cf30dfb) before
its sign-off, when a partial sign-off of its new database found nothing
under them. The figures were recorded by the sign-offs in
`runs/signoff.csv`. The verdicts:

| Revision | Verdict | Cells added, moved (sign-off's count, limit 300) | Open items |
|---|---|---|---|
| base (`uop_cache`) | `SIGNOFF PASS uop_cache: 27 passed` | -- | none |
| ECO A (`uop_cache_eco_a`) | `SIGNOFF PASS uop_cache_eco_a: 28 passed` | 2 added, 0 moved | none |
| ECO A+B (`uop_cache_eco_ab`) | `SIGNOFF PASS uop_cache_eco_ab: 28 passed` | 80 added, 0 moved (23 removed, 5 resized) | none |

All three revisions are signed off, and `signoff/pending` is empty. ECO
A+B reads +18.0 ps setup at SS and +1.6 ps hold at FF, 0 pins over the
slew limit (worst 0.319 ns at SS), 0 router-rule and 0 DRC deck markers,
and 0 moved cells of the frozen base. How its first sign-off in the same
run failed, and what the ECO timing and slew stages changed, is told in
the run record (sections 8 to 13).
The final layouts of the base and of ECO A+B, drawn by `make picture`'s
script, are `runs/21_layout.png` and `runs/21_eco_ab_layout.png`.

### Release 1.0

Release 1.0, kept as its record, was made from the RTL before 4f22ad7. It
is run 19 (`runs/19_release.rst`): one `make signoff
FLOW_THREADS=12 ECO_THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone at
commit 99c63c7 with an empty build folder. A session stop ended it after
the base's checker repair, and the same command in the same checkout,
pulled to 5c3012c (records only), went on from the saved stages on the
same build folder. Before its sign-offs, ECO A+B's electrical row was
dropped from `signoff/pending` (commit c11db4f), because the repair on
extracted wires had taken its slew misses to 0. The flow's inputs are
those of commit 99c63c7; the sign-offs ran in that checkout at commit
c11db4f, and their figures, recorded by the run in `runs/signoff.csv`,
were committed in f436ba6. The verdicts were:

| Revision | Verdict | Cells added, moved (sign-off's count, limit 300) | Open items |
|---|---|---|---|
| base (`uop_cache`) | `SIGNOFF PASS uop_cache: 28 passed` | -- | none |
| ECO A (`uop_cache_eco_a`) | `SIGNOFF PASS uop_cache_eco_a: 29 passed` | 2 added, 0 moved | none |
| ECO A+B (`uop_cache_eco_ab`) | `SIGNOFF FAIL uop_cache_eco_ab: 27 passed; failed: routing, drc` | 61 added, 0 moved (22 removed) | 4 router-checker markers and 2 DRC markers (M4.S.2) at one M4 place |

The base and ECO A are signed off. ECO A+B is not: everything else of it
passed (setup +5.9 ps SS, hold +3.9 ps FF, 0 pins over the slew limit,
LVS, equivalence, bench, frozen clock tree and placement), and its two
failed checks are listed in `signoff/pending` as `uop_cache_eco_ab:routing`
and `uop_cache_eco_ab:drc` with their count and cause. With those rows the
same sign-off of the same database reads `SIGNOFF OPEN` (section 8 of
the run record). The cause: each pass of the checker repair routes a
marker's nets again with every other net held, the new wire meets a held
one elsewhere, and the repair widens to the neighbours' nets only for a
marker found again at the same place, which a moving marker never is
(run record, section 9). The views of all three revisions were written
and read back by `make views`, `make views-eco_a` and `make views-eco_ab`
from run 19's databases (08:58 to 09:05). The layout of the base is in
`runs/19_layout.png`.

### Targets

The table gives each target of the specification against the base's
figure in release 2.0 (run 21).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained hit delivery | 8.0 micro-ops a cycle | 8.0 | sign-off bench, run 21 |
| Hit latency, fetch to rename | at most 6 cycles | 6 | sign-off bench, run 21 |
| Miss throughput, single-micro-op code | CRACK_WIDTH (2) instructions a cycle | 2.0 | sign-off bench, run 21 |
| Core clock 1.176 ns, setup at SS | WNS at least 0 | +15.1 ps; +174.2 ps at TT, +237.2 ps at FF | sign-off, run 21 |
| Hold at every corner | at least 0 | +6.3 ps SS, +9.4 ps TT, +5.0 ps FF | sign-off, run 21 |
| `scan_*` ports in shift | 4.0 ns budget | worst setup of mode shift +846.6 ps at SS, with `scan_en` timed to the SE pins | sign-off, run 21 |
| Port registers from the mean arrival | 5% of the period (58.8 ps) | 27.3 ps at SS, 26.7 ps at TT, 28.6 ps at FF | sign-off, run 21 |
| Clock slew | at most 60 ps | 46.8 ps at TT | sign-off, run 21 |
| Cell count | planned 47,000, bar 94,000 | 55,970 at synthesis (50,664 without buffers and ties), 72,606 placed | sign-off, run 21 |
| Utilization, macros counted | 45% at placement | 45.1% placed (run 12), 49.4% final | run 12, `make own-checks` on run 21 |
| Die area | 58,900 to 65,000 um2 | 59,009 um2 (304.0 x 194.1 um) | sign-off, run 21 |
| SLVT share | at most 28% of cells | 13.6% of cells (9.2% of cell area) | `make own-checks`, run 21 |
| Scan chains | 40, at most 400 flops | 40 chains shift 12,932 flops | `make own-checks`, run 21 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off, run 21 |
| Line and branch coverage | 90% | 99.8% and 99.6% | sign-off, run 21 |
| RTL comparison, equivalence, structure, crossings, gate-level bench | clean | pass (48 gate-level runs of each netlist) | sign-off, run 21 |
| Static IR drop | within 3% a rail | 1.91% (VSS), 1.78% (VDD) | sign-off, run 21 |
| Power | reported | 75.1 mW at TT, 14.1 mW of it clock (macro power from typical-only views: an estimate) | sign-off, run 21 |
| Pin slew and capacitance | at most 0.32 ns and the Liberty limit | 0 pins over at every corner and mode; worst slew 0.319 ns at SS | sign-off, run 21 |
| Routing, DRC, LVS | clean | router checker: 0 markers that both checks report; sign-off: 0 routing violations, 0 shorts, 0 opens; DRC deck on 124 of 620 windows passed (42,263 markers in 15 rules that stock blocks break too, not judged by the command); LVS 0 shorts, 0 opens, no wire missing | repair log and sign-off, run 21 |

Timing and power figures rest on the typical-only fakeram views with a 10%
derate and are estimates. Runs are listed in `runs/runs.rst`.

### Measured area and outline

The outline is sized from the area of the RTL freeze and the 45%
utilization of the specification. Run 10's cells, taps and macros took
26,048 um2 after placement, and at the width that the data row needs that
gives a core of 301.8 x 192.0 um and a die of 304.0 x 194.1 um (59,009 um2),
within the 58,900 to 65,000 um2 of the limits. Run 12 on that outline holds
45.1% after placement and 49% at global route, with 71,846 standard cells and
7,139 taps.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks that the generated test cases match the reference model, runs the
four-state reset simulation, runs the sign-off command on the lock, the design
description, the twelve testbench runs (four of which run a second case after
their own, with `+then=NAME`), coverage and the mutants, and takes
the flow through synthesis, floorplan and placement, then holds the placed
database to the floorplan and scan rules and runs the early sign-off on it.
A clean-clone run of `.ci/run` with an empty HOME took 1,133 s at commit
3d1192e, beside a detailed route on 12 threads, and 2,025 s on the slower
replacement machine at commit 70102ab, beside the clock-tree and global-route
stages on 12 threads, and 1,728 s at commit 595aec6, beside a timing ECO
round on 12 threads and an ECO route on 4. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `droute`, `route`, `final` | the flow stages, each saving its database under `build/flow`; `droute` is detailed routing, `route` adds the macro clock ECO, the timing ECO on extracted wires and the repair after the router checker, and `final` writes the GDS |
| `make signoff` | rebuilds every stage of the base and of both ECO revisions whose inputs changed, runs the own checks on each and then the sign-off of all three; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make eco-src-a`, `eco-src-ab` | the patched source trees of the two ECO revisions in `build/eco_a/src` and `build/eco_ab/src` |
| `make eco_a`, `eco_ab` | the functional ECOs on the routed base, each in `build/eco_a/flow` or `build/eco_ab/flow`, to GDS |
| `make eco_a-checks`, `eco_ab-checks` | scan shift through every chain, and the clock leaf and chain of each new flop, on an ECO database (`ECO_CHECK_STAGE`) |
| `make views` | the hand-off views of the base's final database in `build/views/base` (below); `views-eco_a`, `views-eco_ab` and `views-all` write those of the ECO revisions beside it |
| `make own-checks` | scan shift through every chain, SLVT share, utilization and the clock report, on `CHECK_DB` (default the final database) |
| `make four-state` | the four-state reset simulation in Icarus |
| `make cases` | regenerates `tests/cases` from `model/uop_model.py` |
| `make model` | the two Murphi protocol models (outside CI; installs Debian's `rumur`) |
| `make picture` | writes `runs/layout.png` from the final database with `scripts/layout_picture.tcl` |

A stage reruns when the content of its scripts or sources changes, not their
dates, because each stage depends on a stamp that holds their digest.
`FLOW_WORK=build/NAME` keeps a run in a folder of its own, and
`signoff run signoff/uop_cache.toml -D work=build/NAME` judges it.
`FLOW_ROUTE_ITERATIONS=N` stops the detailed router after pass N for a first,
dirty pass through sign-off; a release leaves it unset.
The router saves its database after every pass under
`build/flow/results/asap7/uop_cache/base/drt_snapshots` (one folder per leg,
with the DRC report of each pass). A `make droute` after a stopped route
resumes from the last saved pass, provided the global route is unchanged.
The router's first pass on a routed database of this block routes every
net in each region again (`runs/14_route_legs.rst`, section 9), so a
resumed leg does not call the router: it writes the newest snapshot as the
route, and the snapshot's markers go to the repair after the router
checker below (`runs/15_rebuild.rst`, section 5).

Before its repair, each timing round moves an input's first buffer that
lies over 30 um from its pin to the pin, and puts delay cells ahead of the
clock pin of a clock gate whose enable misses its gating check, within the
setup and hold slack of the registers below the gate and, above port
registers, within 35 ps of their mean arrival (`flow/eco_timing_common.tcl`).

The ECO stages reroute on a routed database with every routed net held as
fixed special wiring (`flow/eco/reroute.tcl`), so that the router routes
only the nets without wires; a later session gives the held nets their
wiring and pins back. `make route` runs the timing ECO in up to four
rounds (`FLOW_ECO_ROUNDS`), each timing the extracted wires, repairing,
rerouting and timing again; the database after each round is saved, and
a `make route` stopped between rounds resumes after the last saved one.
The router does not judge every rule between a
held net and its own new wires, so `make route` and each ECO revision then
run the router's checker (`drt::check_drc`) on the released wires and route
the nets of its markers again, in up to five passes (`FLOW_DRC_PASSES`,
`flow/drc_check.tcl`, `flow/drc_route.tcl`, then `flow/eco_timing_release.tcl`); a last
check report, `5_8_drc_check_final.rpt`, is the stage's record. In the
base, a timing check on extracted wires follows each repair, and a miss
gets another timing round and repair (`FLOW_DRC_CYCLES`). In each ECO
revision the repair is followed by a slew and capacitance repair on
extracted wires (`flow/eco/repair_routed.tcl`), which buffers only the nets
with a pin over its limit, every other cell and net held; its cells are
routed, released and repaired after the checker once more. Each ECO
revision then times its routed wires once more for setup and hold
(`flow/eco/repair_timing_routed.tcl`): where a margin is missed, only the
nets of the missing paths and their cells are free, a start cell keeps its
place and may take another threshold voltage or a larger size that fits
there, hold misses get hold cells at their endpoints, and the new cells
are routed, released and repaired after the checker once more; the stage
is marked by `5_timing.ok`. A last slew and capacitance repair on
extracted wires (`5_slew.ok`, `flow/eco/repair_routed.tcl` again) follows
that checker cycle, since the cycle routes nets with no check after it,
and is followed by a checker cycle of its own (in run 21 it buffered one
net of ECO A+B and found nothing in ECO A). The repair
works on `5_route.odb` in place, so the stage is marked done by
`5_route.ok`, written last: a `make route` stopped inside the repair runs
it again, and resumes after the last cycle saved under `drc_cycles/`
(each ECO revision's release and repair starts again from its route).
Before this, a stop inside the repair left a database that the next make
took as done (`runs/16_rebuild.rst`, section 7). `make
script-tests` reads sample checker reports, one of which must stop the
reader.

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

`make views` writes the hand-off views of the base's final database into
`build/views/base/` and reads each of them back, and `make views-eco_a` and
`make views-eco_ab` do the same for the ECO revisions in `build/views/eco_a/`
and `build/views/eco_ab/`. It does not run the flow, and a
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

In release 2.0, `make views` and `make views-eco_a` wrote and read back
every view of run 21's base and ECO A final databases (13:58 to 14:20,
`runs/21_release.rst`, section 12), and `make views-eco_ab` those of ECO
A+B's final database after its slew stage (section 13).

`make views FLOW_WORK=build/flow10` wrote every view of run 10's final
database and read each back. The SPEF annotates every driver that has loads;
804 drivers without loads (213 unread inputs and 591 dummy clock loads of the
tree) are not counted. The read-back was seen to fail on a copy of the slow
SPEF with one net removed (`core_reset_n$_DFF_P_/QN` unannotated). On run 08,
before drivers without loads were set aside, it failed on those drivers.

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

The RTL was frozen at commit 526a7f0, whose change to `rtl/rp_if.v` came from a
failing gate-level bench (a write acknowledge reloaded `rp_rdata`, which the
interface forbids). Later RTL changes need a reason from a report, a review or
a failing test. Coverage joins CI from this commit on. The one RTL change
since is commit 4f22ad7, three defects each shown by a bench case that
failed before it; release 2.0 is built from it.

## Open items and known weaknesses

The following are known and not yet closed:

- Run 14 routed run 13's flow to 0 violations and 0 antenna violations in
  one leg of 16 passes and 5 hours 44 minutes on the replaced build machine
  (first five passes: 29,403, 5,056, 3,745, 232 and 40 violations), the
  first complete route of the block. The valid array holds 41% of the first
  pass's violations and all of its worst bins, where the signal pins are
  densest and the tree builder had put three BUFx24 buffers under each of
  its 576 clock gates. A placement density of 0.35 in place of 0.45 took
  every bin under the router's worst pin density but cost 51 ps of setup at
  global route (`runs/14_route_legs.rst`).
- Run 14's first sign-off failed routing and DRC on patches that the timing
  ECO's extraction had dropped, port-register skew, pin slew, and LVS on 7
  M2 pieces missing from the GDS. Extraction now runs in sessions that write
  no database, which also keeps the router's wire form that KLayout reads
  whole (the re-encoded form lost 6 nm of M2 at 7 stubs). The second rerun's
  sign-off passed LVS and port skew; it left 94 routing and 3 DRC markers
  near the rerouted nets, which the router's last passes read as 0, and 86
  slew misses on one tie-driven net, fixed in the flow but not yet routed.
  On the platform's gcd design the cause of such markers was found: while
  a net is held as fixed wiring the router does not judge the rules
  between it and a new wire, and the router's checker finds them once the
  net is released; the stock route also left 5 markers that its router
  had read as 0. The flow now runs the checker after the timing rounds
  and after each ECO's release and routes the nets of its markers again,
  which took gcd to 0 (`runs/15_rebuild.rst`); on this block it has run
  from run 17 on.
- The repair after the router checker routes with every other net held,
  the condition that leaves such markers, so a pass can leave new ones. A
  marker on clock nets alone has its clock nets routed again, which moves
  the insertion delay of their flops; the timing check after the repair
  times it. Markers left after the last pass go to the sign-off.
- The router checker (`drt::check_drc`) reports false markers on lines
  of its own tile grid, about 4 um from each tile edge: on run 16's route,
  which the router had ended at 0 violations, it read 796 markers with the
  database's 3.99 um tiles, 86 with 17 um tiles and 286 with 13 um tiles,
  and none was in both of the last two. The repair's first test (from
  commit ebff920: leave a marker within 50 nm of a 3.99 um tile edge) left
  6 real places as false. From commit d18c296 the repair checks with 17 um
  and 13 um tiles and takes only the markers that both report; a real
  marker that one of the two checks misses is left to the sign-off
  (`runs/17_checker.rst`, section 3).
- Run 15's route was resumed from the router's pass 4 snapshot after a
  session stop, and the router checker read 820 markers on that snapshot
  where the router had counted 40 for the pass. Run 16 showed that the
  checker reads as many false markers at its tile edges on a finished
  route, so most of run 15's count was not the snapshot's
  (`runs/15_rebuild.rst`, sections 8 and 9; `runs/16_rebuild.rst`,
  section 4).
- The ECO timing stage (`flow/eco/repair_timing_routed.tcl`) runs one
  round: in run 21 ECO A+B read +7.9 ps setup and +1.6 ps hold after its
  route, under the 5 ps hold margin, and its checker cycle routes nets
  again with no timing check after it (the slew stage that follows checks
  slew and capacitance only; its release read +18.0 ps and +1.6 ps). The
  stage works on `5_route.odb` in place, so running it again on a
  finished revision starts from its own result, not from the checker's.
  A start cell keeps a larger size only where it fits at its own place
  (`u_deliver/_225_` did not, and the repair took another way). At a
  resume where the stage's stamp is newer than a revision's route mark,
  the timing and slew stages' checks run again at each make (about 5
  minutes each for ECO A) and change nothing.
- The checker repair routes each marker's nets again with every other net
  held. A new wire can meet a held one elsewhere, and the repair widens to
  the neighbours' nets only for a marker found again at the same place, so
  a moving marker is never widened (release 1.0: 4 markers on M4 left in
  ECO A+B, `runs/19_release.rst`, sections 9 and 11; release 2.0's first
  ECO A+B sign-off: 3 on M2, cleared by the slew stage's checker cycle).
- The bench's check that rp_rdata holds in rp reset does not judge the
  first rp_clk edge of a run, which has no earlier sample.
- The build machine was replaced three times, and the databases were lost
  each time. Release 1.0 (run 19) needed about 11 hours of machine time
  across two sessions: the route to the end of the base's checker repair
  and the start of the final report took 6 hours 17 minutes, and the rest
  (finish, ECO A, ECO A+B, the own checks and the sign-offs) 4 hours 12
  minutes after the resume. Its resume from saved
  stages after a stop worked on the block: the content stamps held every
  stage through the base's repair.
- The ECO revisions' benches read the frozen revision's case tables until
  commit 2382f15, because the sign-off runs every bench from the project's
  root: ECO A's new group rule and ECO B's bypass bit were never exercised
  at sign-off, and a mutant of ECO B's bypass logic survived. Each patched
  bench now reads its own tree's tables (`runs/16_rebuild.rst`, section 2).
- In the timing ECO route, a held net's M2 wire over a new cell kept 2
  shorts for 30 passes. Nets with M1 or M2 shapes within a row height of a
  changed cell are now freed and routed again (735 nets at 96 cells in the
  first round); every round then routed to 0.
- On a routed database, the detailed router's first pass routes every net
  with a shape in each of its regions again, not only the nets without
  wires. On run 14 it left 1,330,406 violations after a quarter of the
  block for 104 changed nets. The ECO stages therefore hold every routed
  net as fixed special wiring while the router runs (`flow/eco/reroute.tcl`),
  which routed the same nets to 0 violations in 11 minutes. A resumed
  router leg (`make droute` after a stop) would meet the same first pass,
  so it writes the newest snapshot as the route and leaves its markers to
  the checker repair; a route resumed this way is not the route that an
  uninterrupted run gives.
- The timing ECO needed four rounds on run 14 (hold -17.0, -13.3, -2.0,
  -1.9, then +5.1 ps): new nets are timed on estimates until they are
  routed, and in the third round the repair read a fakeram input at -2.0 ps
  as +5.1 ps. `make route` now allows four rounds.
- Once 100 violations or fewer remain, the router builds each worker from
  the whole global-route guide of a net in a violation. Such workers held
  run 12's fourth to sixth passes on one thread for 40 to 50 minutes each.
- Run 12 is the first full route since the unit fences are released before
  legalization (`runs/11_fence_release.rst`). Its router came down from
  30,138 violations after the first pass to 96 after the third iteration
  and 28 after the fifth, where a few workers held each iteration on one
  thread for 40 to 50 minutes. It was stopped in the sixth iteration (27
  violations) to free memory for run 13's first router pass
  (`runs/12_clean_route.rst`).
- Of the 3,244 clock delay buffers of the balancing hook (run 12), 152 sit
  over 50 um, and up to 136.6 um, from the buffer that drives them. They sit
  at the clock gate or leaf buffer that they delay, so the long wire is
  driven by the upper tree buffer and not by the BUFx2 delay cell. The tree
  holds 3,122 BUFx24 buffers and 632 clock gates for 12,929 flops. In run 14
  the clock-tree stage took the valid array's densest bins from 45% to 76%
  cell area with tree, delay and hold cells. A trial that put one BUFx4
  under each small clock gate in place of its three BUFx24 buffers removed
  1,518 of them but needed 648 more delay buffers and lost 13 ps of setup at
  global route, so it was not kept (`runs/14_route_legs.rst`).
- Run 18 made both ECOs on run 17's routed base (`runs/18_eco.rst`); its
  ECO A+B failed on 43 pins of the scan-enable net `net12991` over the
  slew limit. The ECO flow's repair on extracted wires
  (`flow/eco/repair_routed.tcl`) buffered that net with one cell in run
  19, and run 19's ECO A+B passed the electrical check at every corner.
  A marker of the checker repair can move from one pass to the next with
  one of its nets (ECO A in run 18, checks 1.2 to 1.4; ECO A+B in run 19),
  so that the repair never widens it.

- The set-pipeline model keeps a miss at the head of the outcome queue until its
  install ends. The RTL takes it off when the cracker starts the block; that
  order was not model-checked. The checked model has one way in each bank.
- An invalid line whose recorded head way is that of a chain cleared by a
  flush or a recycle while held (its head line invalid and held) is kept
  from reuse until the chain is released, also when the line belongs to an
  older chain or was never installed. The rule of the specification
  (section 7.7, step 3) says so; it costs capacity only while such a chain
  is held.
- The widening of `open_blocks` and `skip_blocks` in `line_builder.v` to 3
  bits and the `rp_rst_n` term in the enable of the holding registers' gate
  cannot be seen at the ports: no bench case fails on the 2-bit counts or
  without that term, and a probe never saw `open_blocks` reach 4. The widths
  follow the cracker's four blocks, and assertions hold each count to it.
- `rp_abandon` starts each abandoned read in the rp_clk phase of the read
  before it and places its rp reset at -2 to +2 edges from that read's
  acknowledge. Whether a reset met the edge where the front end takes the
  acknowledge is judged from a replay of the read without the reset, which
  assumes that both take the same time (single-micro-op blocks only, and a
  read time that does not depend on the address). The case fails when no
  reset met that edge. In the base and both ECO revisions offset 0 meets it.
- The bench case `reset_heads`, which catches mutant 102 of the current
  draw (`valid_array.v` line 52, `!rst_n` stuck at 0 in the load of one
  line's context and head way), reaches one line only, set 52 way 1. A lost
  reset load in any other line of the valid array would not be seen.
- The set-pipeline model drops a build that too few ways can serve before
  evicting any chain, as the RTL and the specification (section 7.7, step 3)
  do, but no invariant of the model tells that order from the reverse: a
  copy that evicts first passes. Because the model lets lookups continue
  through its victim step, a build can still be dropped there after an
  eviction. Its free-way rule frees more ways than section 6.3, and the
  rule of section 6.3 passed on a copy only past the 300 s limit
  (protocol models, section 3.4).
- The repair at global route of runs 20 and 21 ended at -35.0 ps of setup
  on the gating checks of the skid and output clock gates that `ren_ready`
  drives, where run 19 read +10.5 ps (`runs/20_release.rst`, section 2).
  The timing rounds move `ren_ready`'s input buffer to its pin and can
  delay the clocks of late-enabled gates (sections 3 and 4). On run 21's
  finished route the first round read +10.6 ps on extracted wires, so those
  checks met the margin there and no gate got a delay; the rounds ended at
  +5.5 ps setup and +4.9 ps hold before round 4's last repair
  (`runs/21_release.rst`, section 4), where run 19's ended at +7.2 ps and
  +5.0 ps.
- With registers started at random in Verilator, the assertions at
  `deliver.v` line 221 and `fetch_lookup.v` line 379 fire in the first
  cycle, before the reset has acted, because `core_reset_n` itself starts
  high. The bench starts from zeroed registers and is not affected.
- The kit's Verilog models of fakeram_256x128 and fakeram_256x64 OR each write
  into the old word. The sign-off command corrects them; any other simulation
  of the RTL needs plain-write models.
- Every timing figure rests on the typical-only fakeram views with a 10%
  derate and is an estimate.
