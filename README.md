# Pollux-PRML

Pollux-PRML (`pollux_prml`) is the adaptive PRML read detector of a 4x DVD and
24x CD recorder chip. It captures the ADC's two 8-bit sample lanes on the west
edge, recovers channel timing with an interpolator and a 13-cycle timing loop,
equalizes to the (4, 9, 12, 9, 4) partial-response target, decides two bits
per core cycle with an eight-state Viterbi detector whose reference levels
adapt to the disc, and sends 16-bit words of NRZI channel bits to the
demodulator on the east edge. It is one flat block in sky130hd at 80 MHz with
six SRAM macros, configured over the chip's register ring.

![Routed layout](runs/routed.png)

The block is **signed off**. Run R10, `make signoff SIGNOFF_FLAGS=--record` on
a fresh clone of commit d21d299 whose build directory started empty, ended
with `SIGNOFF PASS pollux_prml: 29 passed` (frozen, rebuilt, levels, faults
and record not applicable), and the project's own checks in the same run
passed: scan shift through all 8 chains, four-state, the clock report and the
floorplan check (69 of 69), with the loop probe runs and their mutants.
**Release 1.0 is commit d21d299**, tagged `v1.0`; `runs/r10_closing.rst`
records the run.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the notes for the chip team in `doc/integration.rst`,
and the review findings in `doc/design_review.rst`. RTL is frozen at commit
d7f4951, with the die outline at 2649.28 x 1324.64 um (core 2628.90 x
1302.88 um); the floorplan check fails if a later synthesis moves the
outline.

## Targets and measured results

Every figure comes from run R10, `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of commit d21d299 with an empty build directory, unless the row
names another run. Runs are described in `runs/index.rst`. Sign-off figures
come from `signoff run` on the routed database with extracted parasitics;
figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +0.703 ns WNS in func, 0 TNS (shift +4.994); at ff +4.672 | R10 |
| hold, both modes | slack >= 0 | +0.048 ns func and +0.046 ns shift at ff | R10 |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s on the workload run | R10 |
| timing loop | <= 13 core cycles | worst 12 per step change at 4x DVD and 24x CD, 10 at 159.84 Mb/s; 13 per sample as the model counts | B3 (`make loop-bench`), R10 |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | RTL, d7f4951 |
| starting utilization | 48% | 48.26% (placed, before the tree) | R6 |
| outline | 2:1, frozen at RTL freeze, 3,509,000 to 3,509,700 um2 | die 2649.28 x 1324.64 um, 3,509,342 um2 | R10 |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | R10 |
| planned size | 72,000 cells at TAPS = 9 (first estimated at 39,000) | 71,696 logic cells, 73,285 cells after synthesis | R10 |
| coverage | 90% lines and branches | 99.66% lines, 99.6% branches | R10 |
| bench mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R10 |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns at ss | insertion 3.288 ns, skew 0.471 ns at ss (sign-off's SPEF); 3.185 and 0.248 ns on the placement estimate after the tree | R10 |
| clk_adc insertion | 1.0 to 2.0 ns at ss | 1.307 to 1.457 ns at the capture flops | R10 |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 67 / 36 ps, 70 ps at ss; 23 / 12 ps, 24 ps at ff | R10 |
| clock pin slew | <= 150 ps at tt | 124.9 ps | R10 |
| slew, capacitance, fanout | Liberty and SDC limits | none over the limits at ss, tt or ff (electrical 19 of 19) | R10 |
| static IR drop | < 3% per rail | 0.8 mV (0.04%), with 54.3 of 102.7 mW from the SRAMs' Liberty, estimate | R10 |
| signal layers | met1 to met4 | routed on met1 to met4, 0 DRC, 0 antenna violations, LVS clean | R10 |
| scan | 8 chains, one domain each | all 8 chains shift a pattern on the final netlist | R10 |
| four-state | no unknown control output after reset | none | R10 |

## Closed and open

Closed in R10:

- **clk_core tree**: insertion 3.288 ns and skew 0.471 ns at ss with
  sign-off's parasitics, against 3.700 and 0.809 ns in R8. Every leaf is balanced, not only each branch, and
  a gated branch's group roots sit beside their gate
  (`runs/c2_clock_leaves.rst`).
- **Electrical**: the ECO judges each round on sign-off's extraction rules,
  max-RC for slew, capacitance, fanout and clock leaf slew at ss and min-RC
  for hold at ff, with SRAM output loads and antenna ratios, and repeats
  until its check finds nothing (`runs/e1_eco_extraction.rst`).
- **Planned size**: corrected to 72,000 cells at TAPS = 9, which the locked
  limits now hold; the outline is a locked goal too.
- **Loop filter at its clamps**: `+test=loopclamp` checks the NCO step every
  cycle with the integrator driven into both clamps. It passes on the frozen
  RTL. The RTL adds the unsaturated integrator sum where the specification's
  model adds the saturated one, but the step's own clamp takes both to 0 or
  0xFFFF whenever the integrator saturates, so the step is the same (a Yosys
  equivalence check of the two versions proved all 236 points). The RTL
  therefore stays as frozen; two broken loop filters make the run fail
  (`make loop-bench-mutants`).
- **Loop latency on the RTL**: `+test=latency` gives 12 cycles at worst per
  step change at 4x DVD and 24x CD and 10 at 159.84 Mb/s, against 13.
- **Hand-off views**: `make views` writes and checks GDS, LEF, netlist,
  self-contained func and shift SDC, slow and fast SPEF and Liberty, the pin
  orders and the capture view (`runs/capture_view_r10.txt`), as listed in
  `doc/integration.rst`.

Open and weak points:

- Nothing that a sign-off check judges is open. `signoff run
  signoff/pollux_prml.toml --release`, with its own output folder, on R10's
  database gave `SIGNOFF PASS pollux_prml: 30 passed` (frozen, rebuilt,
  levels and faults not applicable); the points below are weaknesses and
  margins, not misses.
- The loop probe runs read inside the design, so they run outside the
  sign-off bench, by `make loop-bench` in CI and in `make signoff`. They
  count for neither coverage nor mutants, and the integrator's clamp branches
  stay uncovered by the sign-off bench.
- Counted per sample as the model counts, the loop reaches its 13-cycle bound
  in 0.2% of samples at 4x DVD and 0.5% at 24x CD, with no margin.
- In every ECO round of R10 the router lost a reset pin's access point
  (DRT-1231) once, and the round's second attempt routed that net again. The
  stage allows four attempts.
- The ECO's antenna repair uses a 30% ratio margin and put 680 diodes in
  during R10's first round.
- The ECO judges slew at ss and hold at ff. At tt only the clock leaves are
  held, by 0.20 ns at ss standing in for 150 ps; sign-off judges all three.
- Hold at ff has +0.046 ns of margin, the least in shift mode.
- Sign-off's IR figure feeds every met5 strap along its whole length; the
  specification's estimate for straps fed at their ends is 6.1 mV, and both
  rest on the SRAMs' typical-only power, so they are estimates.
- The hand-off SDC picks its reference clock pins at the slow corner, and the
  LEF abstract has been parsed but not read by a place-and-route tool.
- An ADC reset needs clk_core running (`doc/interface.rst`).


## Tools

The project needs the installed `signoff` command, which is its sign-off and
is configured in `signoff/pollux_prml.toml`, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with
sky130_fd_sc_hd and its SRAM macros (`$PDK_ROOT`).

## Use

The test command is `bash .ci/run`, which runs `make ci`: lint, the function
checks (lock, design, bench, coverage, mutants) and the loop probe runs
beside the flow through global placement with its constraint and floorplan
checks, the floorplan check's mutations, and `signoff run --early` on the
placed database. It takes about 10 minutes on 15 cores.

To build and sign off the block from a fresh clone, with `build/` empty:

    make views      # RTL to GDS and the hand-off views, about an hour
    make signoff    # the sign-off run and the project's own checks, about 45 minutes

| command | result |
|---|---|
| `make place` | synthesis, floorplan, placement and `build/flow/place.png` |
| `make cts`, `make clock-report`, `make clock-paths` | the clock trees, their figures against the targets, and the tree paths of the latest and earliest sinks |
| `make scan-shift`, `make four-state` | a shift through every chain; no unknown control output after reset |
| `make route`, `make eco` | routing, and the ECO rounds on the routed database until its check finds no miss |
| `make final` | fill, GDS and `build/flow/route.png` |
| `make views` | in `build/views/`: GDS, LEF, netlist, func and shift SDC, slow and fast SPEF and Liberty, west and east pin orders and the capture view, each checked |
| `make signoff` | the whole sign-off run, then scan shift, four-state, clock figures with the capture view, the floorplan check and the loop probe runs with their mutants |
| `make loop-bench` | the loop clamp and loop latency runs, which read inside the design |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes.
