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
(`--release`, the slice with 31 checks, the top with 32). `make signoff`
as one command from a clean clone of `6b17656` rebuilt both layouts and
signed both levels off again (SIGNOFF PASS, 29 and 30 checks) in 154
minutes at 4 threads, and then stopped at the project's idle power check
(run record 23, section 6). Two bars of release 1.3 stand in
`signoff/pending`: the top's cells and the idle power, a target of the
requirements (at most 15% of full load), which failed at 31.27%.

Release 1.3 keeps the RTL of release 1.2. Synthesis gates the slice's
storage rows, which took the slice from 25,639 to 16,374 cells and its
outline from 9,744 to 8,328 um2, and the top repairs hold only on extracted
wires, which took its hold buffers from 5,601 to 2,513. The SRAM supply
vias of both levels meet the kit's rule M4.W.3, which every layout up to
release 1.2 broke unseen (run record 22).

Release 1.4 (run record 23) is not signed off. It reopens the RTL for idle
power: the slices' storage-row gates stand behind a copy of the root gate
(`u_row_gate`), and every SRAM port has a gate of its own. On layouts S29
and T42 idle power falls from 31.27% to 16.67%, short of 15%, and the
full load rises from 25.89 to 26.37 mW. The slice's whole run S29s ends
SIGNOFF PASS with 30 checks, and the top's whole run T42s with 31.
The top's release run passes with 32 checks; the slice's release run
fails its mutants check, at 25 of 30 by the locked bench alone (open
items).

## Targets and results

The table gives each target of the specification against its measured
figure and the run that made it, for release 1.3 (layouts S25 and T38,
built from commit `62489be`) and for the layouts of release 1.4 (S29 and
T42, built from commit `dfdf093`). Run records are in `runs/`, and
`runs/signoff.csv` holds the figures of the latest whole sign-off runs of
both levels (`--record`), now S29s and T42s. The project's own checks
were run by `make checks CHECKS_STAGE=final`, read with the extraction of
the whole runs of the same layouts.

| Target | Limit | Release 1.3 | Release 1.4 layouts | Run |
|---|---|---|---|---|
| Latency, ingress transfer to stage-0 transfer on a ready lane (offered at 9) | at most 11 cycles | 10 | 10 | bench `latency` |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | 1,000 | bench `rate` |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | 2,000 | bench `peak` |
| Coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.75% | slice 100% and 99.4%, top 100% and 99.75% | whole runs |
| Mutants | 26 of 30 | slice 26, top 27 | slice 26 (25 by the locked bench alone), top 27 | whole runs |
| Setup and hold, slice, all corners and modes | slack at least 0 | +16.8 ps, +13.5 ps | +12.8 ps, +10.2 ps | S25s, S29s |
| Setup and hold, top, all corners and modes | slack at least 0 | +19.0 ps, +12.4 ps | +18.0 ps, +11.5 ps | T38s, T42s |
| Setup and hold, flat through both levels | slack at least 0 | +16.8 ps, +12.4 ps, gate enables +52.0 ps | +18.6 ps (slow), +7.8 ps (fast), gate enables +9.7 ps (slow) | `make checks` |
| Skew, insertion delay, flat, slow corner | 100 ps, 595 ps | 74.9 ps, 458.3 ps | 86.2 ps, 494.8 ps | `make checks` |
| Port-register spread, flat, slow corner | 55.6 ps (5% of the period) | 38.3 ps | 47.4 ps | `make checks` |
| Static IR drop, slice share | 0.5% | 0.371% VDD, 0.342% VSS | 0.214% VDD, 0.198% VSS | S25s, S29s |
| Static IR drop, top share | 1.5% | 1.23% VDD, 1.49% VSS | 0.716% VDD, 0.821% VSS (5.0 and 5.7 mV) | T38s, T42s |
| Idle standard-cell power | at most 15% of full load | 31.27% (8.09 against 25.89 mW), FAIL | 16.67% (4.40 against 26.37 mW), FAIL | `make checks` |
| Sign-off power, typical corner, load window | | slice 28.7 mW, top 173.8 mW | slice 16.7 mW, top 100.6 mW | whole runs |
| Slice outline | at most 9,750 um2 | 91.3 um by 91.3 um, 8,328 um2 | unchanged | whole runs |
| Top outline | at most 71,100 um2 | 457.2 um by 138.5 um, 63,329 um2 | unchanged | whole runs |
| Clock latency at the ports, sign-off, slow corner | | slice 169.8 ps, top 439.6 ps | slice 248.2 ps, top 459.1 ps | whole runs |
| Slice utilization | 52% at the floorplan, within 1 point | 52.01% | 51.91% | `make checks` |
| Slice size | about 24,000 cells | 13,782 synthesized, 16,374 in the layout | 13,791 synthesized, 16,307 in the layout | whole runs |
| Top's own size | planned 28,000 synthesized | 27,985 synthesized, 40,444 in the layout | 28,089 synthesized, 39,870 in the layout | whole runs |
| SLVT share | at most 25% per level | 3.13% slice, 5.41% top | 2.24% slice, 4.16% top | `make checks` |
| Withdrawn 128x64 macro | none | none | none | `make synth`, fault `withdrawn_sram` |

The slice's size stays with `QUEUE_DEPTH` at its largest value, 8. The
bars of release 1.4 against release 1.3 (S25 and T38) are below. Cells are
counted with fill, decap, taps and macros aside (`scripts/cell_growth.py`).

| Bar of release 1.4 | Release 1.3 | Release 1.4 layouts | Met |
|---|---|---|---|
| Idle power at most 15% of full load | 31.27% | 16.67% | no |
| Full load no higher than 25.89 mW | 25.89 mW | 26.37 mW | no |
| Flat insertion at most 595 ps, skew at most 100 ps, port spread at most 55.6 ps | 458.3, 74.9, 38.3 ps | 494.8, 86.2, 47.4 ps | yes |
| Flat setup, hold and gate-enable slack at least 0 at both corners | met | setup +18.6, hold +7.8, enables +9.7 ps (worst of both corners) | yes |
| SIGNOFF PASS in whole and release runs | both levels | whole runs S29s and T42s pass; the slice's release run fails (mutants), the top's passes with 32 checks | no |
| Sign-off power no higher than 28.7 mW (slice) and 173.8 mW (top) | 28.7, 173.8 mW | 16.7, 100.6 mW | yes |
| Top's drop on VSS at most 1.4% | 1.49% | 0.821% | yes |
| Cells at most 2% over 16,374 and 40,444 | 16,374, 40,444 | 16,307, 39,870 | yes |
| Top hold buffers at most 2,800 | 2,513 | 2,105 | yes |
| Latency 10 cycles, slice rate 1,000, peak 2,000 | met | met | yes |
| `make signoff` as one command from a clean clone | not run | not run | no |

## Open items

`signoff/pending` holds two rows of the project's own, and the following
were not done, not checked or found open.

- Idle power misses 15% of full load on the layouts of release 1.4:
  4.40 mW against 26.37 mW at full load, 16.67% (31.27% on release 1.3) (pending row `check_idle_power`). The slices' trees and
  gates now draw about 1.0 mW at idle (4.68 mW on T37); the top's tree,
  283 buffers up to its 302 leaf gates, draws 2.63 mW and is the rest of
  the gap (run record 23, section 6). Branch gates over the top's units,
  the remaining candidate, were dropped at review because their enables
  would take port and cross-die terms and the top's registers would stand
  at three depths (design review, findings D3 and D4).
- Full load rose from 25.89 to 26.37 mW, against the bar of no rise. The
  slices' trees draw 5.81 mW at load: the tree builder balances every
  register to the storage rows behind two gates, so the slice's tree is
  shorter but later and built of larger buffers (run record 23, section 3).
- The slice's release run fails its mutants check: the locked bench
  catches 25 of 30 (bar 26). The new gate instances moved mutant 4 of the
  draw to the root gate's test enable, inverted, which holds the root gate
  open and changes no output that the locked bench reads. The project's
  gating bench (`tests/gating_tb.sv`) catches it, but an extra bench counts
  in whole runs only. Sign-off's proof could not settle it, with four
  times its patience too.
- `make signoff` was not run as one command from a clean clone for release
  1.4. For release 1.3 it was (154 minutes at 4 threads), and it stopped at
  the idle power check after both levels had passed sign-off.
- The top's cells, 39,870 on T42, still exceed release 1.3's bar of 38,000
  (pending row `top_layout_cells`); they meet release 1.4's bar of 2% over
  T38.
- The top's drop on VSS fell from 1.49% (T38s) to 0.821% (T42s), at the
  slices' supply pins now, because the chain table's SRAM clock buffers,
  where it peaked, gave way to the SRAM gates. The grid itself was not
  changed.
- The slice's port registers spread 54.1 ps around their mean at the slow
  corner in S29s (limit 55.6 ps), against less than 30 ps before: the
  registers behind the row branch and beside the root gate come out of
  the tree at different depths.
- The lane completion words miss hold before repair (median -16.8 ps on
  T38) because of their input budget of 0 ps against the mean arrival
  (run record 20), and carry most of the top's hold buffers.
- The SRAM supply vias (run record 22) are checked by sign-off's sampled
  windows and by the deck on whole windows over both macro columns of each
  level, not by the deck on the whole GDS.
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
