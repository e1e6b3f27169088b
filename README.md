# Pollux-PRML

Pollux-PRML (`pollux_prml`) is the adaptive PRML read detector of a 4x DVD and
24x CD recorder chip. It captures the ADC's two 8-bit sample lanes on the west
edge, recovers channel timing with an interpolator and a 13-cycle timing loop,
equalizes to the (4, 9, 12, 9, 4) partial-response target, decides two bits
per core cycle with an eight-state Viterbi detector whose reference levels
adapt to the disc, and sends 16-bit words of NRZI channel bits to the
demodulator on the east edge. It is one flat block in sky130hd at 80 MHz with
six SRAM macros, configured over the chip's register ring.

![Routed layout, release 1.1](runs/routed.png)

## Releases

| release | commit | what | database | verdict |
|---|---|---|---|---|
| 1.0 | d21d299 | the block as frozen, RTL at d7f4951 | `build/flow/db/final.odb` | SIGNOFF PASS in R10, R11 and R12 |
| 1.1 | 513de90 | ECO 1 on release 1.0's routed database: LOOP_FREQ at ring address 0x07 | `build/eco/loop_freq/flow/db/final.odb` | SIGNOFF PASS in R12 |

Release 1.1 adds the read-only register LOOP_FREQ, the loop integrator
truncated to the step LSB (`doc/interface.rst`, Register map). It was made as
an ECO: release 1.0's RTL and flow scripts are unchanged, so make still builds
release 1.0 first, and the change is a script on its routed database
(`eco/loop_freq/netlist.tcl`) with the RTL and bench changes as patches in
`eco/loop_freq/` that make applies to a copy under `build/eco/loop_freq/src`.
The ECO plan, its targets and what it leaves open are in
`doc/eco_loop_freq.rst`, and its review in `doc/design_review.rst` (rows E1
to E9). No release tag is in the repository; releases are named by commit.

Both releases are signed off by one command. Run R12 was
`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit 513de90 with
an empty build directory and an empty HOME (`runs/r12_release_1_1.rst`). It
built release 1.0 from synthesis and ECO 1 on its routed database, and ended:

- `signoff run signoff/pollux_prml.toml`: `SIGNOFF PASS pollux_prml: 29
  passed` (frozen, rebuilt, levels, faults and record not applicable);
- `signoff run signoff/pollux_prml_loop_freq.toml`: `SIGNOFF PASS
  pollux_prml_loop_freq: 30 passed` (rebuilt, levels, faults and record not
  applicable);
- every project step passed, 13 of 13: for release 1.0 scan shift through
  all 8 chains, four-state, the clock report, the floorplan check (69 of 69)
  and the loop probe runs with their mutants; for release 1.1 scan shift,
  four-state on the patched RTL, the clock report, the floorplan check on
  the routed database (68 of 68, utilization reported only) and the views
  comparison.

`record` was not applicable in either configuration because the run wrote
`runs/signoff.csv`; release 1.0's rows did not change. Release 1.0 was signed
off before in R10 (`runs/r10_closing.rst`), which began as `make views` on a
fresh clone of commit ced7c2c; two changes to the ECO stage (e96d77e and
d21d299) were then pulled into the same checkout, the stages from the ECO
onward were rebuilt, and `make signoff SIGNOFF_FLAGS=--record` ran at
d21d299. In R11 (commit 110593e) the ECO missed its own target on rerouted
nets, 145 against 78, because the detailed router moved the wires of 62
other nets; since 513de90 the new cells go to free sites and every other
wire is held while the changed nets are routed, and R12 reads 78.

## Targets and measured results

Every figure comes from run R12 (`runs/r12_release_1_1.rst`, commit 513de90)
unless the row names another run: one `make signoff SIGNOFF_FLAGS=--record`
on a fresh clone with an empty build directory and HOME. Sign-off figures
come from `signoff run` on the routed databases with extracted parasitics;
figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | release 1.0, R12 | release 1.1, R12 |
|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +0.703 ns in func (shift +4.994); at ff +4.672, at tt +4.185 | +0.702 ns in func (shift +4.988); at ff +4.672, at tt +4.185 |
| hold, both modes | slack >= 0 | +0.048 ns func, +0.046 ns shift at ff | +0.048 ns func, +0.046 ns shift at ff |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s on the workload run | 159.82 Mb/s |
| timing loop | <= 13 core cycles | worst 12 per step change at 4x DVD and 24x CD, 10 at 159.84 Mb/s; 13 per sample as the model counts (`make loop-bench`) | the same RTL loop |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | 197 pairs |
| starting utilization | 48% | 48.26% placed, before the tree (R6); 49.15% routed | placement of release 1.0 |
| outline | 2:1, frozen at RTL freeze, 3,509,000 to 3,509,700 um2 | die 2649.28 x 1324.64 um, 3,509,342 um2 | unchanged (frozen check) |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | 1,194,518 um2 |
| planned size | 72,000 cells at TAPS = 9 (first estimated at 39,000) | 71,696 logic cells, 73,285 after synthesis | 71,717 logic cells, 73,317 after synthesis of the patched RTL |
| coverage | 90% lines and branches | 99.66% lines, 99.6% branches | 100% lines, 100% branches |
| bench mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns at ss | 3.288 ns and 0.471 ns at ss (sign-off's SPEF) | 3.296 ns and 0.478 ns |
| clk_adc insertion | 1.0 to 2.0 ns at ss | 1.307 to 1.457 ns at the capture flops | 1.307 to 1.457 ns |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 67 / 36 ps, 70 ps at ss; 23 / 12 ps, 24 ps at ff | the same to 1 ps (`runs/capture_view_r12_eco.txt`) |
| clock pin slew | <= 150 ps at tt | 124.9 ps | 124.9 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over the limits at ss, tt or ff (electrical 19 of 19) | the same |
| static IR drop | < 3% per rail | 0.8 mV (0.04%), with 54.3 of 102.7 mW from the SRAMs' Liberty, estimate | 0.8 mV, 102.7 mW, estimate |
| signal layers | met1 to met4 | met1 to met4, 0 DRC, 0 antenna violations, LVS clean | the same |
| scan | 8 chains, one domain each | all 8 chains shift a pattern on the final netlist | the same |
| four-state | no unknown control output after reset | none | none, on the patched RTL |
| LOOP_FREQ | integrator without the proportional term, 0x0000 and 0xFFFF at the clamps | (0x07 answered 0x84) | mean within 0.7 to 1.3 LSB of NCO_STEP's mean; 16 reads each at 0xFFFF and 0x0000 |
| ECO cells | 36 added (diodes not counted), 0 removed | -- | 36 added, 0 removed, 0 moved; 16 diodes |
| ECO nets rerouted | 78, the nets that the patch touches | -- | 78 (R11: 145, before the other wires were held) |
| ECO views | LEF and pin orders unchanged | -- | equal to release 1.0's, line for line |

## Closed and open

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
is configured in `signoff/pollux_prml.toml` (release 1.0) and
`signoff/pollux_prml_loop_freq.toml` (release 1.1), and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, GNU patch, Python 3 with NumPy, and the sky130A PDK
with sky130_fd_sc_hd and its SRAM macros (`$PDK_ROOT`).

## Use

The test command is `bash .ci/run`, which runs `make ci`: lint, the function
checks of both configurations (lock, design, bench, coverage, mutants) and
the loop probe runs beside the flow through global placement with its
constraint and floorplan checks, the floorplan check's mutations, and
`signoff run --early` on the placed database. It took 10 min on 15 cores on a clean clone of commit a8671af, and 13.5 min on a
clean clone of 513de90 while R12 shared the machine.

To build and sign off both releases from a fresh clone, with `build/` empty:

    make signoff SIGNOFF_FLAGS=--record   # release 1.0, ECO 1 (release 1.1), views, sign-off of both

`make views` builds release 1.0 alone, to its hand-off views. On this
machine (15 cores, `NUM_CORES` 8 and `ROUTE_CORES` 12 as the Makefile sets
them), R12's `make signoff` took 3 h 0 min from an empty build directory:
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
| `make signoff` | sign-off of both releases, each followed by the project's own checks (scan shift, four-state, clock figures with the capture view, floorplan check; loop probe runs for release 1.0, the views comparison for release 1.1) |
| `make loop-bench` | the loop clamp and loop latency runs, which read inside the design |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes. To build the
repository exactly as release 1.0 left it, check out commit d21d299.
