# Qatar-JDU job dispatcher

Qatar-JDU is the accelerator job dispatcher of a network processor with inline
crypto and compression. It takes one job per cycle from the packet front end,
keeps the order of each flow, and issues up to three engine stages per job to
16 engine lanes. The top level `jdu_top` holds the ingress, the chain table,
the completion pipelines, the lane crossbar and the APB registers; the flow
state lives in four instances of the hardened partition `jdu_slice`. The
design is built in ASAP7 for 900 MHz at the slow corner, on the 64x64
two-port SRAM of the new memory release (24 macros).

![Floorplan of the top level](doc/images/jdu_top_floorplan.png)

The picture shows the routed top (457.2 um by 138.5 um): the four slices in
a row (dark blue), the west block with the eight chain table macros in two
columns (red), the ingress (green), the APB registers (purple) and the
completion path (orange), and the spine along the south edge with the lane
crossbar (light blue). Grey cells are buffers and other cells outside the
units. It is written by `make images`, with the routed pictures in
`doc/images/`.

Release 1.3 (git tag `release-1.3`, run record 22) is the release that
the sign-off command signed off last, on layouts S25 and T38 built from
commit `62489be`. Both levels end SIGNOFF PASS in their whole runs with
`--record` (S25s with 30 checks, T38s with 31) and in their release runs
(`--release`, the slice with 31 checks, the top with 32), all made on
layouts rebuilt from an empty build folder (run record 22, section 8). Release 1.3 takes area and power out of release
1.2 at their causes (run records 20 to 22). Two bars are missed and
stand in `signoff/pending`: the top's cells, a bar of release 1.3, and the
idle power, a target of the requirements (at most 15% of full load),
which fails the project's own check at 31.27% (open items). Every other
own check passes. Release 1.2 (tag `release-1.2`, layouts S14 and T25) broke
the kit's rule M4.W.3 at the slice's SRAM supply vias, which its sampled
DRC windows missed.

Release 1.3 keeps the RTL of release 1.2. Synthesis gates the slice's
storage rows, which took the slice from 25,639 to 16,374 cells and its
outline from 9,744 to 8,328 um2, and the top repairs hold only on extracted
wires, which took its hold buffers from 5,601 to 2,513. The SRAM supply
vias of both levels now meet the kit's rule M4.W.3, which every layout up
to release 1.2 broke unseen (run record 22).

## Targets and results

The table gives each target of the specification against its measured
figure and the run that made it. The figures of release 1.3 come from
layouts S25 and T38, built from commit `62489be`;
run records are in `runs/`, and `runs/signoff.csv` holds the figures of the
whole sign-off runs of both levels (`--record`). The project's own checks
were run by `make checks CHECKS_STAGE=final` on layouts S25 and T38, read
with the extraction of runs S25s and T38s. The bars of release 1.3 (run
records 21 and 22) follow the targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, ingress to stage-0 issue | at most 11 cycles | 10 | bench `latency`, runs S25s, T38s |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | bench `rate`, runs S25s, T38s |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | bench `peak`, runs S25s, T38s |
| Coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.75% | runs S25s, T38s |
| Mutants | 26 of 30 | slice 26, top 27 | runs S25s, T38s |
| Setup and hold, slice, all corners and modes | slack at least 0 | +16.8 ps, +13.5 ps | sign-off, run S25s |
| Setup and hold, top, all corners and modes | slack at least 0 | +19.0 ps, +12.4 ps | sign-off, run T38s |
| Setup and hold, flat through both levels | slack at least 0 | setup +16.8 ps (slow), hold +12.4 ps (fast), clock-gate enables +52.0 ps (slow) | `make checks`, run T38 |
| Skew, insertion delay, flat | 100 ps, 595 ps | 74.9 ps, 458.3 ps (slow) | `make checks`, run T38 |
| Port-register spread, flat | 55.6 ps (5% of the period) | 38.3 ps slow, 35.1 typical, 34.0 fast | `make checks`, run T38 |
| Static IR drop, slice share | 0.5% | 0.371% VDD, 0.342% VSS (2.59 and 2.40 mV) | sign-off, run S25s |
| Static IR drop, top share | 1.5% | 1.23% VDD, 1.49% VSS (8.6 and 10.4 mV) | sign-off, run T38s |
| Idle standard-cell power | at most 15% of full load | 31.27% (8.09 mW against 25.89 mW), FAIL | `make checks`, run T38 |
| Slice outline | at most 9,750 um2 | 91.3 um by 91.3 um, 8,328 um2 | run S25s |
| Top outline | at most 71,100 um2 | 457.2 um by 138.5 um, 63,329 um2 | run T38s |
| Clock latency at the ports, sign-off | | slice 169.8 ps, top 439.6 ps (slow) | runs S25s, T38s |
| Slice utilization | 52% at the floorplan, within 1 point | 52.01% (55.76% routed) | `make checks`, run S25 |
| Slice size | about 24,000 cells | 13,782 synthesized, 16,374 in the layout, with `QUEUE_DEPTH` at its largest value, 8 | run S25s |
| Top's own size | planned 28,000 synthesized (specification, section 10) | 27,985 synthesized, 40,444 in the layout | `make synth`, run T38s |
| SLVT share | at most 25% per level | 3.13% slice, 5.41% top | `make checks` |
| Withdrawn 128x64 macro | none | none | netlist check in `make synth`, fault `withdrawn_sram` |

The bars of release 1.3 against release 1.2 (layouts S14 and T25) are
below. Cells are counted with fill, decap, taps and macros aside
(`scripts/cell_growth.py`).

| Bar | Release 1.2 | Release 1.3 | Met |
|---|---|---|---|
| Top cells in the layout, at most 38,000 | 43,488 | 40,444 | no, see the open items |
| Top hold buffers, at most half of T25's (2,800) | 5,601 | 2,513 | yes |
| Flat standard-cell power at full load, at most 45.5 mW | 50.64 mW | 25.89 mW | yes |
| Idle power, at most 15% of full load | 8.68% | 31.27% | no, see the open items |
| Slice cells, no more than S14 | 25,639 | 16,374 | yes |
| Slice sign-off power, at most 34.6 mW | 34.6 mW | 28.7 mW | yes |

## Open items

`signoff/pending` holds two rows of the project's own, and the following
were not done, not checked or found open.

- Idle power fails the project's own check on layouts S25 and T38:
  8.09 mW against 25.89 mW at full load, 31.27% (at most 15%, pending
  row `check_idle_power`). The gated
  storage rows halved the full-load power, so the bar fell to about
  3.8 mW, and idle rose from 4.40 mW, because the layout hangs the 616 row
  gates of the four slices on `core_clk` ahead of the slices' root gates,
  so their clock pins and the tree that feeds them toggle while a slice is
  idle (4.45 of 7.87 mW on T34, run record 22). Three forms of the row
  gates were tried: on `core_clk` (30.86% on T34), behind the root gate (a
  probe read 16.0%, but the top's tree missed the insertion limit), and
  behind a copy of the root gate (run record 22), whose routed netlists
  failed the workload in simulation with unknown values on the lanes'
  issue words, so that no figure could be read; its cause was not found.
  On T37 the top's tree, the SRAM buffers of both levels and the top's
  registers and gates draw 3.44 mW at idle by themselves, against a bar
  of 3.89 mW (`make power-classes CHECKS_STAGE=final POWER_WINDOW=idle`).
- The top holds 40,444 cells in layout T38 against release 1.3's bar of
  38,000 (pending row `top_layout_cells`); the best of the attempts was
  39,169 (T33, run record 21). About 2,800 of them are repeaters on the
  slices' 2,048 head-word nets along the spine, which only a change of the
  crossbar would remove.
- The top's hold buffers rose from 1,647 (T34) to 2,513 (T38), within the
  bar of 2,800. Of T38's, 473 stand on paths from the slices to gated
  registers of the top that end with a median hold slack of 60.2 ps at the
  fast corner, far above the margin of 5 ps, and 1,481 on the lane
  completion words (median 35.2 ps, `make hold-chains`). Why these paths
  were repaired that far was not found.
- The SRAM supply vias of both levels were mended in this release (run
  record 22): the kit's rule M4.W.3 failed at them on every layout from
  release 1.0 to T37, and release 1.2's layouts carry the fault. The
  sign-off command judges a random share of the DRC windows (129 of the
  top's 644), and none of its windows covered the top's chain table, so the
  fix was also checked by the deck on whole windows over both macro
  columns of the slice and of the top.
- The top's static drop on VSS is 1.49% against 1.5% (run T38s), at the
  chain table's SRAM clock buffers; it was 1.46% on T37, before those
  macros' vias took one row of cuts.
- `make signoff` was not run as one command from a clean clone for
  release 1.3; its targets were run one at a time from an empty build
  folder, which rebuilt both layouts and every committed view byte for
  byte (run record 22, section 8). On the rebuilt layouts `make views-sdc-signoff`
  held both levels' written SDCs to S25s and T38s within 0.001 ps, but
  `make checks` was not made again; its figures above come from the same
  layouts before the rebuild.
- The scan and reset faults of the project's guards run on netlists that
  are written from the routed DEF without sign-off's extraction, because
  the run's own report does not exist until it ends.
- The top's layout stages time the slices by the slice's flow views, which
  the router characterises on its own parasitics, while sign-off and
  integration use the hand-off views. On layout S25 the two differ by up
  to 8.7 ps at the slice's pins (clock to output at the slow corner,
  `make views-liberty-spread`).
- Checks that sign-off found not applicable, with its reasons: `frozen`
  (the configuration freezes nothing, since the project has no ECO
  configuration), `antenna` (the kit has no antenna rules, so no antenna
  check stands on either level), `levels` at the slice (it holds no
  hardened block) and `record` in the whole runs (a run with `--record`
  writes its figures instead of comparing them; the release runs compare
  them).
- The slice's five surviving mutants (run record 11) and the top's five
  (run record 18, section 8) change no port behaviour that the interface
  fixes. The top's mutant 92 changes only the order of completions of
  different lanes, which the interface leaves free. The interface gives no
  fairness bound between the lane groups of a completion pipe, so no test
  of the interface can kill that mutant.

## Using it

Results are written to `build/`, which should be a link to an existing
folder of your own outside the checkout. The folder must not be shared with
another checkout, because every run overwrites the results there. `make ci`
stops at its first step when the link points to no folder, and leaves about
1.3 GB in it.

    mkdir -p /var/cache/$USER/jdu-build
    ln -s /var/cache/$USER/jdu-build build

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) at both levels and synthesizes both levels. It places the
slice and proves the placed netlist equal to its RTL. It then routes the
slice to GDS and writes its flow views and its hand-off timing views, which
the top's early run reads. Last, it runs the early sign-off of constraints
and taps at both levels. The function checks of the two levels run side by
side. `make ci` took 16 to 18 minutes in a clean clone on the earlier
machine, and 11.5 minutes on a machine of 15 cores (run record 18), or 17
beside a sign-off run (run record 19), and 18 minutes in a clean clone of
commit `92c3034` beside the whole runs of release 1.3 (run record 21), and
19 minutes in a clean clone of commit `425c8d7` beside the whole runs of
its final layouts (run record 22). CI
runs `bash .ci/run`, which
installs what the project uses and sets `TMPDIR=/tmp` and
`QT_QPA_PLATFORM=offscreen` before `make ci`. Outside the project's own
workspace the lock check is N/A, since the locked originals that it
compares with are kept outside the repository.

`make signoff` builds everything from a clean checkout (SRAM set, synthesis,
layout of both levels, hand-off views), runs the whole sign-off of the slice
and then of the top with `--record`, times the written SDCs against both
runs (`make views-sdc-signoff`), and runs the project's own checks. The
slice's whole run must come before the top's, because the top's run reads
the slice's report. The whole runs write their figures to
`runs/signoff.csv`, which is committed. `make signoff` cannot run with `CI`
set, because the sign-off command refuses to record there. From a clean
clone on a machine of 15 cores it took 1 hour 50 minutes at `THREADS=8`
(run record 18). The SRAM set, synthesis and both layouts took 10 minutes,
the views 6, the slice's whole run 11, the top's 36, the SDC comparison
with sign-off 6 and the checks 40. The release runs of both levels ran
beside it. The runs of release 1.2 were made by `make signoff` in the same
clone, which then redid only the views, the runs and the checks
(run record 19). The runs of release 1.3 were made one target at a time
in the project's own checkout (run records 21 and 22); `make signoff` was
not run from a clean clone for it. Its final whole runs took 30 minutes
(slice, 4 cores) and 41 minutes (top, 12 cores), and the checks 30. The
slice's whole run must end before the top's starts: a top run started
beside it found no slice report and failed power, IR and levels (run
record 22).

`THREADS` (4 by default) sets the cores of each sign-off run. Synthesis,
every layout stage, the equivalence check and the project's checks use four
threads each. A layout stage is redone only when the content of its inputs
changes; two runs of the top's route stage from the same inputs gave the
same DEF and GDS byte for byte (run T25). The other targets are listed
below. A target builds whatever earlier results it needs.

| Target | Result |
|---|---|
| `make sram` | the SRAM set in `build/sram` |
| `make synth` | netlists of both levels |
| `make place` | the slice routed to GDS with its views, then the top placed, each with the floorplan check and a picture |
| `make gds` | both levels routed to GDS, the slice's views |
| `make views` | hand-off views of both levels in `build/views` |
| `make views-commit` | the small hand-off views copied into `views/` |
| `make views-liberty-spread` | the slice's flow views, on the router's parasitics, compared arc by arc with its hand-off views |
| `make early` | the early sign-off of both levels, the slice on its placed DEF and the top on its netlist |
| `make bench`, `make mutants` | the sign-off command's bench or mutant checks of both levels |
| `make checks` | the project's own checks on the placed levels, after `make place` |
| `make checks CHECKS_STAGE=final` | the project's own checks on the routed levels, read with the extraction of each level's whole sign-off run |
| `make power-classes CHECKS_STAGE=final` | the flat power of the load window by level, cell class and flavour, or of the idle window with `POWER_WINDOW=idle` |
| `make hold-chains` | the top's hold buffers grouped by launch and capture, at the fast corner |
| `make images` | the routed pictures and the floorplan picture in `doc/images` |
| `make sources` | the top's feed points under the bumps (`signoff/jdu_top.sources.toml`) |
| `make model` | the two protocol models in `build/model` (outside CI) |

The final checks read `build/signoff/jdu_slice` and `build/signoff/jdu_top`.
Each must hold a whole sign-off run that read the present final DEF, so a
level that is laid out again needs a new whole run before these checks. A
sign-off run given no `--out` writes to `build/signoff/LEVEL` and empties it
first, so partial runs should be given their own `--out` folder. `make model`
installs rumur with apt-get when it is missing, which needs root, and it
needs a C compiler.

## Tools

The tools are found as listed below. Synthesis, place and route, simulation
and equivalence checking are run by the team's tools; `tools/README.rst`
names them, gives their versions and says which runs each step. Only a
SIGNOFF PASS of the sign-off command signs a level off.

| Tool | Found by | Used for |
|---|---|---|
| sign-off command (`signoff`) | PATH | every sign-off target |
| OpenROAD-flow-scripts with ASAP7 | `$FLOW_HOME`, `/opt/orfs/flow` when unset | the SRAM set, layout, views and checks |
| OpenROAD, OpenSTA | `openroad`, `sta` on PATH | the floorplan check, pictures, the hand-off SPEF and SDCs, and the project's checks |
| KLayout and its Python module | `$PYTHON_EXE`, `python3` when unset | the GDS merge and `make images` |
| Verilator | PATH | the sign-off command's benches |
| tclsh, Python 3 | PATH | the SRAM set and scripts |
| rumur, C compiler | `rumur`, `cc` on PATH | `make model` |

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: rebank, units, pipeline, latency, clocking, floorplan, sizes |
| `doc/interface.rst` | ports, word formats, operation, ordering, resets, registers |
| `doc/integration.rst` | what chip integration works from: outline, pins, clocks, resets, budgets, scan, supply, views |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `model/README.rst` | the protocol models |
| `runs/` | the run table and the records of runs that decided something |
| `views/` | the small hand-off views (LEF, Liberty, SDC), made by `make views-commit` |
