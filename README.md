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

The design is **not signed off**. The slice's whole sign-off run is open
only on the mutant bar (run S12, SIGNOFF OPEN, 28 checks pass). The top's
whole run on its last layout ends SIGNOFF FAIL (run T23s): 27 checks pass,
setup misses by 58.0 ps on 12 endpoints (open), `electrical` fails on slew
and one port buffer, and `levels` fails because the slice's run predates the
packed FIFO words that the slice's bench reads. Every miss is listed in
`signoff/pending` and under Open items.

## Targets and results

The table gives each target of the specification against its measured
figure and the run that made it. The figures come from commit `dea3331`; run
records are in `runs/`, and `runs/signoff.csv` holds the figures of the
whole sign-off runs of both levels (`--record`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, ingress to stage-0 issue | at most 11 cycles | 10 | bench `latency`, run S12 |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | bench `rate`, run S12 |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | bench `peak`, run S12 |
| Coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.75% | runs S12, CI |
| Mutants | 26 of 30 | slice 25 (open), top 26 | run S12, CI |
| Setup and hold, slice, all corners and modes | slack at least 0 | +26.8 ps, +8.5 ps | sign-off, run S12 |
| Setup and hold, top, all corners and modes | slack at least 0 | setup -58.0 ps on 12 ends (open), hold passes | sign-off, run T23s |
| Skew, insertion delay, flat | 100 ps, 595 ps | 58.3 ps, 537.7 ps (slow) | `make checks`, run T23 |
| Port-register spread, flat | 55.6 ps (5% of the period) | 35.7 ps slow, 39.5 typical, 42.7 fast | `make checks`, run T23 |
| Static IR drop, slice share | 0.5% | 0.435% | sign-off, run S12 |
| Static IR drop, top share | 1.5% | 1.09% VDD, 1.14% VSS (7.65 and 8.01 mV) | sign-off, run T23s |
| Idle standard-cell power | at most 15% of full load | 9.59% (4.82 mW against 50.26 mW) | `make checks`, run T23 |
| Slice outline | at most 9,750 um2 | 98.6 um by 98.8 um, 9,744 um2 | run S12 |
| Top outline | at most 71,100 um2 | 486.6 um by 146.1 um, 71,077 um2 | sign-off, run T23s |
| Clock latency at the ports, sign-off | | slice 252.5 ps, top 522.2 ps (slow) | runs S12, T23s |
| Slice utilization | 52% at the floorplan, within 1 point | 51.52% (54.76% routed) | `make checks`, run S12 |
| Slice size | about 24,000 cells | 22,303 synthesized, 25,413 placed | run S12 |
| Top's own size | planned 28,000 synthesized (specification, section 10) | 27,997 synthesized, 46,417 routed | `make synth`, run T23 |
| SLVT share | at most 25% per level | 0.37% slice, 8.42% top (run T19) | `make checks` |
| Withdrawn 128x64 macro | none | none | netlist check in `make synth` |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- Mutants at the slice: 25 of 30 against the bar of 26 (run S12). The five
  survivors change no port behaviour that the interface fixes; one more
  test, of the cycle in which a lane's busy bit falls, is not written
  (run record 11).
- The top misses setup at the slow corner by 58.0 ps on 12 of 17,574
  endpoints at sign-off (run T23s), and by 126.2 ps read flat through the
  hierarchy; the worst path is a lane grant into a slice's head register.
  On the netlist before the FIFO words were packed, the same flow met setup
  by 0.8 ps (run T21), but that netlist could not be signed off, because the
  RTL check read its unpacked FIFO words as memories (run records 12, 13).
- 77 pins of the top are over the slew limit (worst 621 ps against 320 ps),
  and `scan_out[3]` has no port buffer, because the scan stitcher joined the
  port to a flip-flop that also drives logic (run T23s).
- The enables of the clock gates miss setup by 35.0 ps at the slow corner,
  read flat (`make checks`, run T23).
- The top's `levels` check found the slice's run S12 older than the packed
  FIFO words, which the slice's bench reads. The slice's whole run S13 on the
  present files is SIGNOFF OPEN on mutants only, so a new whole run of the
  top clears it.
- Release 1.0 is not made: neither level gives SIGNOFF PASS.

## Using it

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) at both levels, synthesizes both levels, places the slice,
proves the placed slice netlist equal to its RTL, and runs the early
sign-off of constraints and taps at both levels.

`make signoff` builds everything from a clean checkout (SRAM set, synthesis,
layout of both levels, hand-off views), runs the whole sign-off of the slice
and then of the top with `--record`, and runs the project's own checks. It
was not timed from a clean checkout in one go; at four threads its parts
took about 4 minutes for the slice's layout, 20 to 45 for the top's, 5 for
the views, 40 for the slice's sign-off, an hour for the top's and 30 for the
checks on this machine. `make ci` took 16 minutes in a clean clone. Other targets:

| Target | Result |
|---|---|
| `make sram` | the SRAM set in `build/sram` |
| `make synth` | netlists of both levels |
| `make place` | both levels placed, with the floorplan check and a picture |
| `make gds` | both levels routed to GDS, the slice's views |
| `make views` | hand-off views of both levels in `build/views` |
| `make checks CHECKS_STAGE=final` | the project's own checks on the routed levels |
| `make images` | the pictures in `doc/images` |
| `make sources` | the top's feed points under the bumps (`signoff/jdu_top.sources.toml`) |
| `make model` | the two protocol models (outside CI) |
| `make early` | early sign-off of both levels |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/jdu/build build`. Every layout stage uses four threads and
is redone only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD and OpenSTA, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, tclsh, Python 3, and rumur for the protocol
models. Synthesis, place and route, simulation and equivalence checking are
run by the team's tools; `tools/README.rst` names them, gives their versions
and says which runs each step. Only a SIGNOFF PASS of the sign-off command
signs a level off.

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
