# Qatar-JDU job dispatcher

Qatar-JDU is the accelerator job dispatcher of a network processor with inline
crypto and compression. It takes one job per cycle from the packet front end,
keeps the order of each flow, and issues up to three engine stages per job to
16 engine lanes. The top level `jdu_top` holds the ingress, the chain table,
the completion pipelines, the lane crossbar and the APB registers; the flow
state lives in four instances of the hardened partition `jdu_slice`. The
design is built in ASAP7 for 900 MHz at the slow corner, on the 64x64
two-port SRAM of the new memory release (24 macros).

![Placed top level](doc/images/jdu_top_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing and the full sign-off run are the next work (see Status).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, ingress to stage-0 issue | at most 11 cycles | 10 (taken on the lane; offered at 9) | bench `latency` |
| Slice rate | at least 1,000 ops per 1,000 cycles | 1,000 | bench `rate` |
| Peak issue rate | at least 2,000 words per 1,000 cycles | 2,000 | bench `peak` |
| Core clock, setup at SS after placement | 1.111 ns, slack within -56 ps | slice +83.6 ps | runs 02, 03 |
| Slice size | about 24,000 cells | 24,807 placed (`QUEUE_DEPTH` 8) | run 02 |
| Top's own size | about 15,000 cells | 32,762 synthesized | run 03 |
| Slice utilization | 52% | 53.7% | run 02 |
| SLVT share | at most 25% per level | 1% at synthesis | synthesis report |
| Skew, insertion delay | 100 ps, 595 ps | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | not measured yet | |
| Withdrawn 128x64 macro | none | none (netlist check) | `make synth` |

## Status

Closed: the specification and interface, the RTL of both levels at full
size, the self-checking testbench with its reference model (12 runs), the
SRAM-set script, constraints by mode, synthesis, floorplan, power grid, scan
swap and stitch, and placement of both levels at 1.111 ns.

Open, each listed in `signoff/pending`:

- The top's own logic is 2.2 times its cell estimate (run 03).
- Mutants: the benches miss the bar at the slice level; several survivors
  are storage resets and clock-gate terms that no port can show.
- Clock trees, routing, GDS, the full sign-off run at both levels, idle
  power, IR drop, flat timing across the hierarchy and the scan shift
  simulation.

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
