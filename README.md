# Pollux-PRML

Pollux-PRML (`pollux_prml`) is the adaptive PRML read detector of a 4x DVD and
24x CD recorder chip. It captures the ADC's two 8-bit sample lanes on the west
edge, recovers channel timing with an interpolator and a 13-cycle timing loop,
equalizes to the (4, 9, 12, 9, 4) partial-response target, decides two bits
per core cycle with an eight-state Viterbi detector whose reference levels
adapt to the disc, and sends 16-bit words of NRZI channel bits to the
demodulator on the east edge. It is one flat block in sky130hd at 80 MHz with
six SRAM macros, configured over the chip's register ring. Release 2.0, not
yet signed off, is the same function in an outline 20% smaller.

![Routed layout, release 1.1](runs/routed.png)

## Releases

| release | commit | what | database | verdict |
|---|---|---|---|---|
| 1.0 | d21d299 | the block as frozen, RTL at d7f4951 | `build/flow/db/final.odb` | SIGNOFF PASS in R10, R11 and R12; passed again on R13's database, outside make |
| 1.1 | 513de90 | ECO 1 on release 1.0's routed database: LOOP_FREQ at ring address 0x07 | `build/eco/loop_freq/flow/db/final.odb` | SIGNOFF PASS in R12; passed again on R13's database, outside make |
| 2.0 | f3c572f (flow) | `pollux_prml_compact`: release 1.1's function implemented again in a 2366.40 x 1183.20 um outline at 60% | `build/compact/flow/db/final.odb` | not signed off: R13 was still in its ECO stage at this landing |

Release 2.0 is a new implementation, not an ECO. The patched RTL of release
1.1 goes through the release flow in `build/compact/` with its own floorplan
settings (`flow/compact/`): 60% starting utilization, 30 um edge channels, and
macro and pin positions in a plan of its own. The plan, its outline, macro
arrangement, pins, power grid and clock trunk are in `doc/compact.rst`, its
review in `doc/design_review.rst` (rows D1 to D7), and what changes for the
chip in `doc/integration.rst`. Its placement is `runs/placement_compact.png`.

Release 1.1 adds the read-only register LOOP_FREQ, the loop integrator
truncated to the step LSB (`doc/interface.rst`, Register map). It was made as
an ECO: release 1.0's RTL and flow scripts are unchanged, so make still builds
release 1.0 first, and the change is a script on its routed database
(`eco/loop_freq/netlist.tcl`) with the RTL and bench changes as patches in
`eco/loop_freq/` that make applies to a copy under `build/eco/loop_freq/src`.
The ECO plan, its targets and what it leaves open are in
`doc/eco_loop_freq.rst`, and its review in `doc/design_review.rst` (rows E1
to E9). No release tag is in the repository; releases are named by commit.

Releases 1.0 and 1.1 are signed off by one command. Run R12 was
`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit 513de90 with
an empty build directory and an empty HOME (`runs/r12_release_1_1.rst`). It
built release 1.0 from synthesis and ECO 1 on its routed database, and ended
`SIGNOFF PASS pollux_prml: 29 passed` and `SIGNOFF PASS
pollux_prml_loop_freq: 30 passed`, with every project step passing (13 of
13). Release 1.0 was signed off first in R10 (`runs/r10_closing.rst`), which
began at ced7c2c and took two ECO changes into the same checkout.

Run R13 (`runs/r13_release_2_0.rst`) is `make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of commit f3c572f with an empty build directory and an
empty HOME, started at 13:16, which builds and signs off all three releases.
At this landing it had not finished:

- releases 1.0 and 1.1 were built to their views, with release 1.0's ECO
  rounds as in R12 (10, 1 and 0 misses);
- the derivative was routed with 0 violations and was in its ECO stage.
  Its first check listed 8 misses (3 slew, 5 slow clock leaves), its first
  repair round took about 1 h 30 min, the second check listed 2 (1 slew,
  1 antenna net) and the third 1: the slew of the `scan_out[5]` port,
  1.61 ns against 1.5 ns, which no round had repaired. A third round was
  running, and the stage stops with an error if a miss remains after four;
- the recipe of f3c572f judges releases 1.0 and 1.1 only once the derivative
  is done, so none of R13's sign-off steps had run. Commit 2eb6cfc changes
  only that order.

`signoff run` on R13's databases of releases 1.0 and 1.1, started by hand
with the same configurations while R13 waited, gave `SIGNOFF PASS
pollux_prml: 30 passed` and `SIGNOFF PASS pollux_prml_loop_freq: 31 passed`,
with the record check passing on R12's rows of `runs/signoff.csv`. The
project's 11 own steps of the two releases, run by hand the same way, all
passed (scan shift, four-state, clock report, floorplan check and the loop
probe runs with their mutants for release 1.0; scan shift, four-state, clock
report, routed floorplan check and the views comparison for release 1.1).
These are not R13's own steps. Sign-off's timing, clock and electrical checks on the
derivative's routed database before its ECO stage are in the table below.

## Targets and measured results

Releases 1.0 and 1.1: every figure comes from run R12
(`runs/r12_release_1_1.rst`, commit 513de90) unless the row names another
run, one `make signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty
build directory and HOME; sign-off on R13's databases of both releases gave
the same figures (record check). Release 2.0: figures come from R13
(commit f3c572f), from `signoff run --only` on its routed database before the
ECO stage (a configuration in the build folder that names that database, with
timing, clock, electrical, routing, placement and power checks), which is not
the database that will be handed off. Sign-off figures come from `signoff run`
on the routed databases with extracted parasitics; figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | release 1.0, R12 | release 1.1, R12 | release 2.0, R13 (not finished) |
|---|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +0.703 ns in func (shift +4.994); at ff +4.672, at tt +4.185 | +0.702 ns in func (shift +4.988); at ff +4.672, at tt +4.185 | +0.447 ns in func (shift +4.597); at ff +4.903, at tt +4.553, before the ECO stage |
| hold, both modes | slack >= 0 | +0.048 ns func, +0.046 ns shift at ff | +0.048 ns func, +0.046 ns shift at ff | +0.040 ns func and shift at ff, before the ECO stage |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s on the workload run | 159.82 Mb/s | not judged yet (the same RTL as release 1.1) |
| timing loop | <= 13 core cycles | worst 12 per step change at 4x DVD and 24x CD, 10 at 159.84 Mb/s; 13 per sample as the model counts (`make loop-bench`) | the same RTL loop | the same RTL loop |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | 197 pairs | 197 pairs |
| starting utilization | 48% | 48.26% placed, before the tree (R6); 49.15% routed | placement of release 1.0 | 60% target; 60.30% placed, before the tree (K1, R13) |
| outline | 2:1, frozen at RTL freeze, 3,509,000 to 3,509,700 um2 | die 2649.28 x 1324.64 um, 3,509,342 um2 | unchanged (frozen check) | 2:1 and at most 2,850,000 um2: die 2366.40 x 1183.20 um, 2,799,924 um2 (sign-off figure on the routed database) |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | 1,194,518 um2 | 1,194,518 um2 |
| planned size | 72,000 cells at TAPS = 9 (first estimated at 39,000) | 71,696 logic cells, 73,285 after synthesis | 71,717 logic cells, 73,317 after synthesis of the patched RTL | 73,317 after synthesis of the patched RTL |
| coverage | 90% lines and branches | 99.66% lines, 99.6% branches | 100% lines, 100% branches | not judged yet (release 1.1's RTL and bench) |
| bench mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | not judged yet |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns at ss | 3.288 ns and 0.471 ns at ss (sign-off's SPEF) | 3.296 ns and 0.478 ns | 3.380 ns and 0.491 ns at ss, before the ECO stage (the project's clock report with sign-off's SPEF) |
| clk_adc insertion | 1.0 to 2.0 ns at ss | 1.307 to 1.457 ns at the capture flops | 1.307 to 1.457 ns | 1.355 to 1.506 ns, before the ECO stage |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 67 / 36 ps, 70 ps at ss; 23 / 12 ps, 24 ps at ff | the same to 1 ps (`runs/capture_view_r12_eco.txt`) | 93 / 158 ps, 160 ps at ss; 32 / 59 ps, 59 ps at ff, before the ECO stage |
| clock pin slew | <= 150 ps at tt | 124.9 ps | 124.9 ps | **192.5 ps on 56 of 3,517 pins before the ECO stage**, whose first check lists 5 slow clock leaves for repair |
| slew, capacitance, fanout | Liberty and SDC limits | none over the limits at ss, tt or ff (electrical 19 of 19) | the same | **3 SRAM address pins of u_surv_a0 up to 1.838 ns against 1.5 ns at ss before the ECO stage**, which lists them for repair |
| static IR drop | < 3% per rail | 0.8 mV (0.04%), with 54.3 of 102.7 mW from the SRAMs' Liberty, estimate | 0.8 mV, 102.7 mW, estimate | not judged yet |
| signal layers | met1 to met4 | met1 to met4, 0 DRC, 0 antenna violations, LVS clean | the same | met1 to met4, 0 routing violations after detailed routing; DRC and LVS not run yet |
| scan | 8 chains, one domain each | all 8 chains shift a pattern on the final netlist | the same | all 8 chains stitched (floorplan check on the placed database); shift not run yet |
| four-state | no unknown control output after reset | none | none, on the patched RTL | not run yet on this netlist (release 1.1's RTL) |
| LOOP_FREQ | integrator without the proportional term, 0x0000 and 0xFFFF at the clamps | (0x07 answered 0x84) | mean within 0.7 to 1.3 LSB of NCO_STEP's mean; 16 reads each at 0xFFFF and 0x0000 | release 1.1's RTL |
| ECO cells | 36 added (diodes not counted), 0 removed | -- | 36 added, 0 removed, 0 moved; 16 diodes | -- |
| ECO nets rerouted | 78, the nets that the patch touches | -- | 78 (R11: 145, before the other wires were held) | -- |
| ECO views | LEF and pin orders unchanged | -- | equal to release 1.0's, line for line | pin orders to be compared with release 1.0's |

## Closed and open

Release 2.0, the compact derivative:

- **Plan and review**: `doc/compact.rst` derives the outline from release
  1.1's synthesis (60.01% of a 2346.00 x 1161.44 um core), the macro columns
  and 30 um edge channels from the macros' write-side nets, the pins, the
  grid (about 6 mV estimated against 54 mV) and the trunk. The review before
  the first placement found no serious fault; its rows D1 to D7 changed the
  ACS region to the delay lines' band height (33% instead of 49% full) and
  corrected the IR estimate and the integration notes.
- **Placement and routing** (K1, repeated exactly in R13): 60.30% placed,
  +1.359 ns setup at ss with ideal clocks, no global-route overflow, the
  delay-line band at 49% (met1) and 60% (met3) of its derated tracks, and 0
  violations after detailed routing.
- **Not signed off.** R13 had not finished the derivative's ECO stage at this
  landing, so its final database, GDS, views and sign-off run do not exist
  yet. Before the ECO stage, sign-off's checks found clock pin slew of
  192.5 ps at tt on 56 pins and 3 SRAM address pins over the slew limit, the
  misses that the ECO stage's first check also lists for repair; setup
  (+0.447 ns at ss), hold (+0.040 ns at ff), clock insertion and skew and the
  lanes passed. These are listed in `signoff/pending`. After two ECO rounds
  the check found no slow clock leaf and one slew miss left.
- **`scan_out[5]`**: its port buffer (`scan_out_buffer_5`, buf_6) sits at
  (1929, 500) um beside the end of chain 5, 1.55 mm from its pin at x 378 um
  on the south edge, and the net reaches 1.61 ns of slew at ss. The ECO
  rounds have not repaired it. The chains are stitched by location in strips
  across the die, so a chain can end far from the south pins; the next
  attempt must end each chain near its pin or buffer the port net near the
  pin.
- The derivative's ECO stage is slow: its first repair round's antenna pass
  put in 500 diodes and jumpers, and detailed routing then needed 19 passes
  and about an hour to clear the last violations.
- `make signoff` at f3c572f, which R13 runs, judges releases 1.0 and 1.1 only
  after the derivative is done; 2eb6cfc judges them first.
- The pin orders of release 2.0 have not been compared with release 1.0's
  on its views yet; the comparison and its broken copy ran on release 1.1's
  views only.

Closed in R11 and R12:

- **LOOP_FREQ** (0x07): the integrator reads as the NCO step without its
  proportional term. At 4x DVD, 24x CD and 160 Mb/s its mean lies within
  0.7 to 1.3 LSB of the mean of 32 NCO_STEP reads, with a scatter of 0.17 to
  0.47 LSB rms against 6.8 to 9.9 for NCO_STEP (`+test=loopfreq`).
- **The integrator's clamps in the sign-off bench**: `+test=loopfreq` drives
  the integrator from the ports to both clamps and reads 0xFFFF and 0x0000
  16 times each, and sign-off's coverage now reaches both clamp branches. The
  same run fails on release 1.0's RTL (`BENCH FAIL (601 errors)`, 0x07
  answered 0x84; R11).
- **ECO on the routed database**: 36 cells that sign-off counts and 16
  diodes, every start cell in place, ports, pins, pin order, outline and clock
  tree unchanged; the ECO's netlist is proved equal to the patched RTL, and
  the LEF and pin orders of its views equal release 1.0's.
- **Rerouted nets** (R12): each new cell sits on the nearest free site
  (`eco/loop_freq/sites.py`), where no unchanged li1 or met1 wire crosses it,
  and the 74,664 other wires are held FIXED while the 78 changed nets are
  routed (`eco/loop_freq/wires.py`). Sign-off counts 78 rerouted nets against
  the target of 78.
- **Review of the change**: nine findings, E1 to E9 in
  `doc/design_review.rst`, with the register's behaviour while LOCKED is 0
  and NCO_STEP's reset value added to the interface.

Open and weak points:

- The ECO's own scripts do not check that the router left every held wire
  alone; sign-off's count of rerouted nets is what shows it (a held wire was
  moved once in a trial after R11, before every wire was held).
- `eco/loop_freq/wires.py` stops if a wire's shape changes when its type is
  set, but that check has not been seen to fail on a bad input; its other
  guards and those of `sites.py` have (`runs/r12_release_1_1.rst`).
- The free sites put the new cells a median of 9.4 um and at most 24.6 um
  from where the script wants them; the worst path through the new read
  mux has +2.286 ns at ss (R11: +2.518).
- The lower clamp branch is reached by tap writes with the step held at 0;
  the drive from the ports alone takes LOOP_FREQ to 0x0000 but never below
  zero, and only coverage, not the bench, sees that the branch was taken.
- The loop probe runs read inside the design, so they run outside the
  sign-off bench, by `make loop-bench` in CI and in `make signoff`.
- Counted per sample as the model counts, the loop reaches its 13-cycle bound
  in 0.2% of samples at 4x DVD and 0.5% at 24x CD, with no margin.
- Hold at ff has +0.046 ns of margin in both releases, the least in shift
  mode.
- Each ECO round of release 1.0 needed one DRT-1231 retry, and its antenna
  repair put in 680 diodes during the first round.
- Sign-off's IR figure feeds every met5 strap along its whole length; the
  specification's estimate for straps fed at their ends is 6.1 mV, and both
  rest on the SRAMs' typical-only power, so they are estimates.
- The hand-off SDC picks its reference clock pins at the slow corner, and the
  LEF abstract has been parsed but not read by a place-and-route tool.
- An ADC reset needs clk_core running (`doc/interface.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off and
is configured in `signoff/pollux_prml.toml` (release 1.0),
`signoff/pollux_prml_loop_freq.toml` (release 1.1) and
`signoff/pollux_prml_compact.toml` (release 2.0), and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, GNU patch, flock, Python 3 with NumPy, and the sky130A PDK
with sky130_fd_sc_hd and its SRAM macros (`$PDK_ROOT`).

## Use

The test command is `bash .ci/run`, which runs `make ci`: lint, the function
checks of releases 1.0 and 1.1 (lock, design, bench, coverage, mutants) and
the loop probe runs, beside the flows of release 1.0 and of the compact
derivative through global placement, each with its constraint and
floorplan checks, the floorplan check's mutations, and `signoff run --early`
on its placed database. With the derivative it took 12 min 23 s on 15 cores on a clean clone of
commit 005eabd (10 passed and 1 failed, a race fixed in 4b8d0a1), and 26 min
on a clean clone of f3c572f (11 passed) at lower priority while R13 used the
machine, and 16 min 21 s on a clean clone of 5840ebe (11 passed) while R13
and other checks shared it. Before the derivative it took 10 min on a clean
clone of a8671af.

To build and sign off all three releases from a fresh clone, with `build/`
empty:

    make signoff SIGNOFF_FLAGS=--record   # releases 1.0, 1.1 (ECO 1) and 2.0 (compact), views, sign-off of each

`make views` builds release 1.0 alone, to its hand-off views, and
`make compact` release 2.0. On this machine (15 cores, 47 GB), `make signoff`
runs release 1.0 and its ECO with `NUM_CORES` 8 and `ROUTE_CORES` 12 and the
derivative beside them with `COMPACT_CORES` and `COMPACT_ROUTE_CORES` 7. In
R13 release 1.0 reached its views in 2 h 3 min and release 1.1 in 2 h 19 min,
while the derivative had reached its ECO stage; the derivative's detailed
routing took about 1 h 30 min on 7 threads. R13 had not finished 3 h 10 min
after its start. R12's `make signoff`, of releases 1.0 and 1.1 only, took
3 h 0 min from an empty build directory:
release 1.0 to its views in 1 h 40 min, then the ECO, its views and both
sign-off runs with the project's checks. A trial sign-off and a CI dry run
shared the machine for its first hour. Earlier, a clean checkout of e33d807,
which holds only release 1.0, took 3 h 38 min for `make signoff` on the same
kind of machine.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, placement and `build/flow/place.png` |
| `make cts`, `make clock-report`, `make clock-paths` | the clock trees, their figures against the targets, and the tree paths of the latest and earliest sinks |
| `make scan-shift`, `make four-state` | a shift through every chain; no unknown control output after reset |
| `make route`, `make eco` | routing, and the ECO rounds on the routed database until its check finds no miss |
| `make final` | fill, GDS and `build/flow/route.png` |
| `make views` | release 1.0's hand-off views in `build/views/`: GDS, LEF, netlist, func and shift SDC, slow and fast SPEF and Liberty, west and east pin orders and the capture view, each checked |
| `make eco1` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's final database, GDS, the hand-off views in `build/eco/loop_freq/views/` with the LEF and pin orders compared to release 1.0's, and `build/eco/loop_freq/change.png` |
| `make compact`, `make compact-STAGE` | release 2.0 in `build/compact/`: any stage of the release flow above (`compact-place`, `compact-cts`, `compact-route`, `compact-final`) on the patched RTL with the compact floorplan, and `make compact` to its hand-off views in `build/compact/views/` and `build/compact/flow/route.png` |
| `make compact-compare-orders` | release 2.0's west and east pin orders against release 1.0's (both views built) |
| `make place-groute`, `make compact-place-groute` | a global route of the placed design with ideal clocks, for congestion and timing before the tree |
| `make signoff` | sign-off of the three releases, each followed by the project's own checks (scan shift, four-state, clock figures with the capture view, floorplan check; loop probe runs for release 1.0, the views comparison for release 1.1, the pin-order comparison for release 2.0) |
| `make loop-bench` | the loop clamp and loop latency runs, which read inside the design |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes. To build the
repository exactly as release 1.0 left it, check out commit d21d299.
