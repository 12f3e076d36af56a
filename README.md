# Qatar-JDU job dispatcher

Qatar-JDU is the accelerator job dispatcher of a network processor with inline
crypto and compression. It takes one job per cycle from the packet front end,
keeps the order of each flow, and issues up to three engine stages per job to
16 engine lanes. The top level `jdu_top` holds the ingress, the chain table,
the completion pipelines, the lane crossbar and the APB registers; the flow
state lives in four instances of the hardened partition `jdu_slice`. The
design is built in ASAP7 for 900 MHz at the slow corner, on the 64x64
two-port SRAM of the new memory release (24 macros).

![Routed top level](doc/images/jdu_top_routed.png)

The picture shows the routed top, with the four slices in a row, the west
block with the chain table and the spine along the south edge (written by
`make images`).

The design is **not signed off**. Both levels are routed to GDS. The slice's
sign-off run is open only on the mutant bar (run 06); the top's run fails
on LVS shorts and static drop (run 07). Every miss is listed in
`signoff/pending` and below.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. Run records are in `runs/`; figures from
the sign-off command come from its report of the run named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, ingress to stage-0 issue | at most 11 cycles | 10 (taken on the lane; offered at 9) | bench `latency` |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | bench `rate` |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | bench `peak` |
| Setup and hold, slice, all corners and modes | slack at least 0 | +28.3 ps, +11.5 ps | sign-off, run 06 |
| Setup and hold, flat through the hierarchy | slack at least 0 | +14.8 ps (slow), +9.0 ps (fast) | `make checks`, flat timing |
| Skew, insertion delay, flat | 100 ps, 595 ps | 76.4 ps, 566.4 ps (slow) | `make checks`, clock tree |
| Slice size | about 24,000 cells | 24,677 placed, 26,318 routed (`QUEUE_DEPTH` 8) | runs 02, 06 |
| Top's own size | about 15,000 cells | 32,762 synthesized, 47,499 routed (open) | runs 03, 05 |
| Slice utilization | 52% | 55.6% routed | run 06 |
| SLVT share | at most 25% per level | 1.0% slice, 4.3% top | `make checks` |
| Idle standard-cell power | at most 15% of full load | 26.9% (open) | `make checks`, idle power |
| Static IR drop, slice share | 0.5% | 0.347% | sign-off, run 06 |
| Static IR drop, top share | 1.5% | 7.17% VDD, 8.78% VSS (open) | sign-off, run 07 |
| Setup and hold, top, all corners and modes | slack at least 0 | passes (one scan path fixed by its budget) | sign-off, run 07 |
| Withdrawn 128x64 macro | none | none | netlist check in `make synth` |

## Status

Closed: the specification and interface, the protocol models, the RTL of
both levels at full size (frozen), the self-checking testbench with its
reference model (12 runs), the SRAM-set script, constraints by mode,
synthesis, floorplan, power grid, scan, clock trees, routing and GDS of both
levels, and the project's own checks.

Open, each listed in `signoff/pending` with its figure:

- Mutants: 24 of 30 at the slice and 25 of 30 at the top, against 26. The
  survivors change no port behaviour (storage resets, a power-only clock
  gate term, choices the interface leaves free).
- The top's own logic is 2.2 times its cell estimate.
- Idle power is 26.9% of full load, against 15%.
- The port registers read flat spread 44 ps at the slow corner.
- The top's LVS finds four shorts: the slice drives two zero outputs from
  one tie, which joins two top nets at each slice.
- The top's static drop is 7.2% (VDD) and 8.8% (VSS) against its 1.5%
  share, at the chain table macros of the west block.

## Using it

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) at both levels, synthesizes both levels, places the slice,
proves the placed slice netlist equal to its RTL, and runs the early
sign-off of constraints and taps at both levels. Other targets:

| Target | Result |
|---|---|
| `make sram` | the SRAM set in `build/sram` |
| `make synth` | netlists of both levels |
| `make place` | both levels placed, with the floorplan check and a picture |
| `make model` | the two protocol models (outside CI) |
| `make early` | early sign-off of both levels |
| `make gds` | both levels routed to GDS, the slice's views |
| `make checks CHECKS_STAGE=final` | the project's own checks on the routed levels |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/jdu/build build`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, tclsh, Python 3, and rumur for the
protocol models. Synthesis, place and route, simulation and equivalence
checking are run by the team's tools; `tools/README.rst` names them, gives
their versions and says which runs each step.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: rebank, units, pipeline, latency |
| `doc/interface.rst` | ports, word formats, operation, ordering, resets, registers |
| `doc/integration.rst` | what the chip must provide |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `model/README.rst` | the protocol models |
| `runs/` | the run table and the records of runs that decided something |
