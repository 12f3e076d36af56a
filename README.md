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

Both levels are signed off. The slice's whole sign-off run S17s, on layout
S14, ends SIGNOFF PASS with 29 checks passing, and the top's whole run T27s,
on layout T25, ends SIGNOFF PASS with 30. Both runs were made by
`make signoff` with `--record`. The release runs of both levels
(`--release`) also pass, with 30 and 31 checks, and make release 1.2 (git
tag `release-1.2`, run record 19). Release 1.2 is release 1.1 (run record
18) with the hand-off Liberty written on sign-off's parasitics, and the top
is now signed off with the slice's hand-off views. Release 1.1 gave the
hand-off SDCs plain port budgets that time as sign-off does. The layouts
are those of release 1.0, and every signed-off figure is unchanged but the
top's power, which moved by 0.006 mW.

## Targets and results

The table gives each target of the specification against its measured
figure and the run that made it. The figures come from the files of commit
`f5d8f92`, which the release commit changes only in documents, records
and the script that prints the integration notes' tables;
run records are in `runs/`, and `runs/signoff.csv` holds the figures of the
whole sign-off runs of both levels (`--record`). The project's own checks
were run by `make checks CHECKS_STAGE=final` on layouts S14 and T25, read
with the extraction of runs S17s and T27s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, ingress to stage-0 issue | at most 11 cycles | 10 | bench `latency`, runs S17s, T27s |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | bench `rate`, runs S17s, T27s |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | bench `peak`, runs S17s, T27s |
| Coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.75% | runs S17s, T27s |
| Mutants | 26 of 30 | slice 26, top 27 | runs S17s, T27s |
| Setup and hold, slice, all corners and modes | slack at least 0 | +19.4 ps, +8.9 ps | sign-off, run S17s |
| Setup and hold, top, all corners and modes | slack at least 0 | +30.7 ps, +15.9 ps | sign-off, run T27s |
| Setup and hold, flat through both levels | slack at least 0 | setup +30.3 ps (slow), hold +8.9 ps (fast), clock-gate enables +123.1 ps (slow) | `make checks`, run T25 |
| Skew, insertion delay, flat | 100 ps, 595 ps | 80.3 ps, 515.4 ps (slow) | `make checks`, run T25 |
| Port-register spread, flat | 55.6 ps (5% of the period) | 41.2 ps slow, 35.8 typical, 35.1 fast | `make checks`, run T25 |
| Static IR drop, slice share | 0.5% | 0.454% VDD, 0.418% VSS (3.18 and 2.93 mV) | sign-off, run S17s |
| Static IR drop, top share | 1.5% | 1.10% VDD, 1.16% VSS (7.73 and 8.09 mV) | sign-off, run T27s |
| Idle standard-cell power | at most 15% of full load | 8.68% (4.40 mW against 50.64 mW) | `make checks`, run T25 |
| Slice outline | at most 9,750 um2 | 98.6 um by 98.8 um, 9,744 um2 | run S17s |
| Top outline | at most 71,100 um2 | 486.6 um by 146.1 um, 71,077 um2 | run T27s |
| Clock latency at the ports, sign-off | | slice 239.0 ps, top 475.5 ps (slow) | runs S17s, T27s |
| Slice utilization | 52% at the floorplan, within 1 point | 51.52% (55.06% routed) | `make checks`, run S14 |
| Slice size | about 24,000 cells | 22,303 synthesized, 25,639 in the layout | run S17s |
| Top's own size | planned 28,000 synthesized (specification, section 10) | 27,997 synthesized, 43,488 in the layout | `make synth`, run T27s |
| SLVT share | at most 25% per level | 0.49% slice, 9.53% top | `make checks` |
| Withdrawn 128x64 macro | none | none | netlist check in `make synth` |

## Open items

`signoff/pending` is empty: no check of the sign-off command and none of
the project's own is open. The following were not done, not checked or
found open at the release.

- The top's layout stages time the slices by the slice's flow views, which
  the router characterises on its own parasitics, while sign-off and
  integration use the hand-off views on sign-off's parasitics. The two
  differ by up to 8.1 ps at the slice's pins (`make views-liberty-spread`,
  run record 18, section 7). Both sets give the top's sign-off the same
  setup and hold slack.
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
beside a sign-off run (run record 19). CI runs `bash .ci/run`, which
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
(run record 19).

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
