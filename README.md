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

The picture shows the routed top (457.2 um by 140.7 um): the four slices in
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

On layouts S31 and T45, built from commit `1a19e2b`, both whole runs end
SIGNOFF OPEN: the slice's mutants check catches 24 of 30 against 26
(pending row), and the top's levels check is open on the slice's report.
Every other check of both levels passes, and so does every check of the
project's own, idle power included (14.73% of full load).

## Targets and results

The table gives each target of the specification against its measured
figure and the run that made it, for release 1.3 (layouts S25 and T38,
built from commit `62489be`) and for the current layouts S31 and T45,
built from commit `1a19e2b` (S31's inputs are those of `2e5889e`). Release 1.4's layouts S29 and T42 are given
in run record 23. Run records are in `runs/`, and `runs/signoff.csv`
holds the figures of the latest whole sign-off runs of both levels
(`--record`), now S31s2 and T45s. The project's own checks
were run by `make checks CHECKS_STAGE=final`, read with the extraction of
the whole runs of the same layouts.

| Target | Limit | Release 1.3 | S31 and T45 | Run |
|---|---|---|---|---|
| Latency, ingress transfer to stage-0 transfer on a ready lane (offered at 9) | at most 11 cycles | 10 | 10 | bench `latency` |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | 1,000 | bench `rate` |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | 2,000 | bench `peak` |
| Coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.75% | slice 100% and 99.4%, top 100% and 99.75% | whole runs |
| Mutants | 26 of 30 | slice 26, top 27 | slice 24 (23 by the design's bench alone), FAIL, top 28 | whole runs |
| Setup and hold, slice, all corners and modes | slack at least 0 | +16.8 ps, +13.5 ps | +18.6 ps, +10.7 ps | S25s, S31s2 |
| Setup and hold, top, all corners and modes | slack at least 0 | +19.0 ps, +12.4 ps | +17.8 ps, +13.0 ps | T38s, T45s |
| Setup and hold, flat through both levels | slack at least 0 | +16.8 ps, +12.4 ps, gate enables +52.0 ps | +25.9 ps (slow), +8.2 ps (fast), gate enables +23.0 ps (slow) | `make checks` |
| Skew, insertion delay, flat, slow corner | 100 ps, 595 ps | 74.9 ps, 458.3 ps | 70.2 ps, 452.2 ps | `make checks` |
| Port-register spread, flat, slow corner | 55.6 ps (5% of the period) | 38.3 ps | 34.2 ps | `make checks` |
| Static IR drop, slice share | 0.5% | 0.371% VDD, 0.342% VSS | 0.211% VDD, 0.227% VSS | S25s, S31s2 |
| Static IR drop, top share | 1.5% | 1.23% VDD, 1.49% VSS | 0.715% VDD, 0.823% VSS (5.0 and 5.8 mV) | T38s, T45s |
| Idle standard-cell power | at most 15% of full load | 31.27% (8.09 against 25.89 mW), FAIL | 14.73% (3.81 against 25.88 mW) | `make checks` |
| Sign-off power, typical corner, load window | | slice 28.7 mW, top 173.8 mW | slice 16.8 mW, top 100.1 mW | whole runs |
| Slice outline | at most 9,750 um2 | 91.3 um by 91.3 um, 8,328 um2 | 91.3 um by 93.4 um, 8,525 um2 | whole runs |
| Top outline | at most 71,100 um2 | 457.2 um by 138.5 um, 63,329 um2 | 457.2 um by 140.7 um, 64,317 um2 | whole runs |
| Clock latency at the ports, sign-off, slow corner | | slice 169.8 ps, top 439.6 ps | slice 164.5 ps, top 422.7 ps | whole runs |
| Slice utilization | 52% at the floorplan, within 1 point | 52.01% | 51.93% | `make checks` |
| Slice size | about 24,000 cells | 13,782 synthesized, 16,374 in the layout | 14,555 synthesized, 17,198 in the layout | whole runs |
| Top's own size | planned 28,000 synthesized | 27,985 synthesized, 40,444 in the layout | 26,981 synthesized, 38,736 in the layout | whole runs |
| SLVT share | at most 25% per level | 3.13% slice, 5.41% top | 2.36% slice, 4.00% top | `make checks` |
| Withdrawn 128x64 macro | none | none | none | `make synth`, fault `withdrawn_sram` |

The slice's size stays with `QUEUE_DEPTH` at its largest value, 8. The
bars of release 1.4 against release 1.3 (S25 and T38) are below, with the
current layouts against them. Cells are counted with fill, decap, taps and
macros aside (`scripts/cell_growth.py`). The slice's cell bar moves: the
bound-job counts add 764 cells in synthesis, 128 of them registers, and S31
has 17,198 cells against 16,701.

| Bar of release 1.4 | Release 1.3 | S31 and T45 | Met |
|---|---|---|---|
| Idle power at most 15% of full load | 31.27% | 14.73% | yes |
| Full load no higher than 25.89 mW | 25.89 mW | 25.88 mW | yes |
| Flat insertion at most 595 ps, skew at most 100 ps, port spread at most 55.6 ps | 458.3, 74.9, 38.3 ps | 452.2, 70.2, 34.2 ps | yes |
| Flat setup, hold and gate-enable slack at least 0 at both corners | met | setup +25.9, hold +8.2, enables +23.0 ps (worst of both corners) | yes |
| SIGNOFF PASS in whole and release runs | both levels | whole runs S31s2 and T45s end OPEN (the slice's mutants); no release run | no |
| Sign-off power no higher than 28.7 mW (slice) and 173.8 mW (top) | 28.7, 173.8 mW | 16.8, 100.1 mW | yes |
| Top's drop on VSS at most 1.4% | 1.49% | 0.823% | yes |
| Cells at most 2% over 16,374 and 40,444 | 16,374, 40,444 | 17,198, 38,736 | slice no, top yes |
| Top hold buffers at most 2,800 | 2,513 | 2,157 | yes |
| Latency 10 cycles, slice rate 1,000, peak 2,000 | met | met | yes |
| `make signoff` as one command from a clean clone | not run | both levels OPEN, every own check passed, 59 minutes | no |

## Open items

`signoff/pending` holds the slice's mutants and one row of the project's
own, and the following were not done, not checked or found open.

- The slice's mutants check catches 24 of 30 (bar 26), 23 by the design's
  bench alone (pending row `jdu_slice:mutants:all`), so neither level is
  signed off: the slice's runs end SIGNOFF OPEN, and the top's levels
  check is open on the slice's report. No input that the interface allows
  shows any of the six survivors at the ports, and the row gives each
  one's reason. Mutant 6 was caught before through the held flags, which
  the lane-busy mend moved off the slot counts (run record 24, section 7).
- Idle power meets 15% of full load by 0.27 points (3.81 against
  25.88 mW, 14.73%, T45; 15.50% on T44), and full load meets release
  1.4's bar of 25.89 mW by 0.01 mW. Both moved with the top's clock tree
  from one layout to the next, not with a change made for them (run
  record 25, section 4).
- The slice has 17,198 cells on S31 against release 1.4's bar of 16,701;
  the bound-job counts add 764 cells in synthesis. The top's 38,736 on T45
  meet that bar and exceed release 1.3's bar of 38,000 (pending row
  `top_layout_cells`).
- `make signoff` as one command from a clean clone of `86b5e8e` rebuilt
  S31 and T45 byte for byte (DEF and GDS), ended both whole runs SIGNOFF
  OPEN as above with `runs/signoff.csv` unchanged, and passed every check
  of the project's own, in 59 minutes at `THREADS=8` (run record 25); it
  ends with success, but signs nothing off while the slice's mutants are
  open.
- The top's drop on VSS stands at 0.823% (T45s), at the slices' supply
  pins, since the chain table's SRAM clock buffers gave way to the SRAM
  gates in release 1.4 (1.49% on T38s). The grid itself was not changed.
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
- The top's survivors 5 and 27 and its control survivors 92 and 109 (run
  record 18, section 8) change no port behaviour that the interface fixes.
  Mutant 92 changes only the order of completions of different lanes,
  which the interface leaves free, and the interface gives no fairness
  bound between the lane groups of a completion pipe, so no test of the
  interface can kill it. The top's survivor 8, which run record 18 took for
  unreachable, is caught since the `stopped_lane` run lets a stopped lane
  take one word at a time (run record 24, section 7).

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
its final layouts (run record 22), and 10.5 minutes in a clean clone of
commit `b0db9d2` beside the project's checks, with the slice's mutants
open on their pending row (run record 24), and 9.4 minutes in a clean
clone of `86b5e8e` beside `make signoff` (run record 25). CI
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
in the project's own checkout (run records 21 and 22), and `make signoff`
from a clean clone of `6b17656` later signed both levels off again in 154
minutes at 4 threads (run record 23). From a clean clone of `b0db9d2` it
rebuilt S31 and T44 byte for byte and took 59 minutes at `THREADS=8`,
ending at the idle power check (run record 24). From a clean clone of
`86b5e8e` it rebuilt S31 and T45 byte for byte and ran to its end, every
own check passed, in 59 minutes at `THREADS=8` (run record 25). Release 1.3's final whole
runs took 30 minutes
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
| `make bench-rtl TEST=name` | one run of the bench on the RTL in the simulator, for runs that sign-off does not make (`enable_race`) |
| `make checks` | the project's own checks on the placed levels, after `make place` |
| `make checks CHECKS_STAGE=final` | the project's own checks on the routed levels, read with the extraction of each level's whole sign-off run |
| `make power-classes CHECKS_STAGE=final` | the flat power of the load window by level, cell class and flavour, or of the idle window with `POWER_WINDOW=idle` |
| `make hold-chains` | the top's hold buffers grouped by launch and capture, at the fast corner |
| `make images` | the routed pictures and the floorplan picture in `doc/images` |
| `make sources` | the top's feed points under the bumps (`signoff/jdu_top.sources.toml`) |
| `make model` | the two protocol models in `build/model` (outside CI) |

The equivalence targets against release 1.3's RTL (`make equiv-rtl-jdu_slice`
and `make equiv-rtl-jdu_top`, in `tools/`) serve at commit `2b80f29`, where
they proved release 1.4's netlists equal with gates read as enables. At
later commits they report the lane-busy change, as they must, and they
stay outside the build and CI.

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
