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

The picture shows the routed top (486.6 um by 146.1 um): the four slices in
a row (dark blue), the west block with the eight chain table macros in two
columns (red), the ingress (green), the APB registers (purple) and the
completion path (orange), and the spine along the south edge with the lane
crossbar (light blue). Grey cells are buffers and other cells outside the
units. It is written by `make images`, with the routed pictures in
`doc/images/`.

Both levels are signed off. The slice's whole sign-off run S15s, on layout
S14, ends SIGNOFF PASS with 29 checks passing, and the top's whole run T25s,
on layout T25, ends SIGNOFF PASS with 30. Both runs were made with
`--record` on databases that `make` rebuilds from the committed files. The
release runs of both levels (`--release`) also pass, with 30 and 31 checks,
and make release 1.0 (git tag `release-1.0`, run record 17).

## Targets and results

The table gives each target of the specification against its measured
figure and the run that made it. The figures come from the files of commit `c925c44`, which the release
commit changes only in documents, records and scripts that read results;
run records are in `runs/`, and `runs/signoff.csv` holds the figures of the
whole sign-off runs of both levels (`--record`). The project's own checks
were run by `make checks CHECKS_STAGE=final` on layouts S14 and T25, read
with the extraction of runs S15s and T25s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, ingress to stage-0 issue | at most 11 cycles | 10 | bench `latency`, runs S15s, T25s |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | bench `rate`, runs S15s, T25s |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | bench `peak`, runs S15s, T25s |
| Coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.75% | runs S15s, T25s |
| Mutants | 26 of 30 | slice 26, top 27 | runs S15s, T25s |
| Setup and hold, slice, all corners and modes | slack at least 0 | +19.4 ps, +8.9 ps | sign-off, run S15s |
| Setup and hold, top, all corners and modes | slack at least 0 | +30.7 ps, +15.9 ps | sign-off, run T25s |
| Setup and hold, flat through both levels | slack at least 0 | setup +30.3 ps (slow), hold +8.9 ps (fast), clock-gate enables +123.1 ps (slow) | `make checks`, run T25 |
| Skew, insertion delay, flat | 100 ps, 595 ps | 80.3 ps, 515.4 ps (slow) | `make checks`, run T25 |
| Port-register spread, flat | 55.6 ps (5% of the period) | 41.2 ps slow, 35.8 typical, 35.1 fast | `make checks`, run T25 |
| Static IR drop, slice share | 0.5% | 0.454% VDD, 0.418% VSS (3.18 and 2.93 mV) | sign-off, run S15s |
| Static IR drop, top share | 1.5% | 1.10% VDD, 1.16% VSS (7.73 and 8.09 mV) | sign-off, run T25s |
| Idle standard-cell power | at most 15% of full load | 8.68% (4.40 mW against 50.64 mW) | `make checks`, run T25 |
| Slice outline | at most 9,750 um2 | 98.6 um by 98.8 um, 9,744 um2 | run S15s |
| Top outline | at most 71,100 um2 | 486.6 um by 146.1 um, 71,077 um2 | run T25s |
| Clock latency at the ports, sign-off | | slice 239.0 ps, top 475.5 ps (slow) | runs S15s, T25s |
| Slice utilization | 52% at the floorplan, within 1 point | 51.52% (55.06% routed) | `make checks`, run S14 |
| Slice size | about 24,000 cells | 22,303 synthesized, 25,639 in the layout | run S15s |
| Top's own size | planned 28,000 synthesized (specification, section 10) | 27,997 synthesized, 43,488 in the layout | `make synth`, run T25s |
| SLVT share | at most 25% per level | 0.49% slice, 9.53% top | `make checks` |
| Withdrawn 128x64 macro | none | none | netlist check in `make synth` |

## Open items

The sign-off command's own checks have no row in `signoff/pending`; it
holds one row of the project's own, the first item below. The following
were not done, not checked or found open at the release.

- The written SDCs of the hand-off views time function mode as sign-off
  does within 4.2 ps, but in OpenROAD the shift-mode SDCs read setup up to
  452 ps better than the project's. That timer finds no path from some
  inputs whose budgets they write against a register clock pin
  (`make views-sdc-signoff` fails, run record 17); the router's own timer
  applies them.
- `make signoff` was not timed from a clean checkout in one go; its parts
  were timed separately (below).
- Read flat on the flow's own extraction, the lane grants into the far
  slices come out up to 60 ps slower than through the slice's timing view,
  and the top's setup through them reads -0.5 ps (run T25). The flat checks
  read sign-off's extraction, on which the worst flat setup slack is
  +30.3 ps; the cause of the gap was not traced (run record 16).
- The slice's five surviving mutants and the top's three stay as listed in
  run record 11; each changes no port behaviour that the interface fixes.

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
slice to GDS and writes its views, which the top's early run reads. Last,
it runs the early sign-off of constraints and taps at both levels. The
function checks of the two levels run side by side. `make ci` took 16 to 18
minutes in a clean clone. CI runs `bash .ci/run`, which installs what the
project uses and sets `TMPDIR=/tmp` and `QT_QPA_PLATFORM=offscreen` before
`make ci`. Outside the project's own workspace the lock check is N/A, since
the locked originals that it compares with are kept outside the repository.

`make signoff` builds everything from a clean checkout (SRAM set, synthesis,
layout of both levels, hand-off views), runs the whole sign-off of the slice
and then of the top with `--record`, and runs the project's own checks. The
slice's whole run must come before the top's, because the top's run reads
the slice's report. The whole runs write their figures to
`runs/signoff.csv`, which is committed. `make signoff` cannot run with `CI`
set, because the sign-off command refuses to record there. It was not timed
from a clean checkout in one go. On this machine its parts took about
4 minutes for the slice's layout, 16 for the top's, 4 for the views,
27 for the slice's whole run at 6 cores (`-j 6`), 58 for the top's at 8,
and 50 for the checks, which ran beside the top's release run.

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
| `make early` | the early sign-off of both levels, the slice on its placed DEF and the top on its netlist |
| `make bench`, `make mutants` | the sign-off command's bench or mutant checks of both levels |
| `make checks` | the project's own checks on the placed levels, after `make place` |
| `make checks CHECKS_STAGE=final` | the project's own checks on the routed levels, read with the extraction of each level's whole sign-off run |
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
| OpenROAD, OpenSTA | `openroad`, `sta` on PATH | the floorplan check, pictures and the project's checks |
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
