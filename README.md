# Pollux-PRML

Pollux-PRML (`pollux_prml`) is the adaptive PRML read detector of a 4x DVD and
24x CD recorder chip. It captures the ADC's two 8-bit sample lanes on the west
edge, recovers channel timing with an interpolator and a 13-cycle timing loop,
equalizes to the (4, 9, 12, 9, 4) partial-response target, decides two bits
per core cycle with an eight-state Viterbi detector whose reference levels
adapt to the disc, and sends 16-bit words of NRZI channel bits to the
demodulator on the east edge. It is one flat block in sky130hd at 80 MHz with
six SRAM macros, configured over the chip's register ring. Release 2.0 is
the same function in an outline 20% smaller.

![Routed layout, release 1.1](runs/routed.png)

![Routed layout, release 2.0](runs/routed_compact.png)

## Releases

| release | commit | what | database | verdict |
|---|---|---|---|---|
| 1.0 | d21d299 | the block as frozen, RTL at d7f4951 | `build/flow/db/final.odb` | SIGNOFF PASS in R10, R11 and R12; built again at 21f5beb in R14, SIGNOFF PASS with R12's figures |
| 1.1 | 513de90 | ECO 1 on release 1.0's routed database: LOOP_FREQ at ring address 0x07 | `build/eco/loop_freq/flow/db/final.odb` | SIGNOFF PASS in R12; built again at 21f5beb in R14, SIGNOFF PASS with R12's figures |
| 2.0 | 21f5beb | `pollux_prml_compact`: release 1.1's function implemented again in a 2366.40 x 1183.20 um outline at 60% | `build/compact/flow/db/final.odb` | SIGNOFF PASS in R14 |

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

All three releases are signed off by one command. Run R14
(`runs/r14_release_2_0.rst`) was `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of commit 21f5beb with an empty build directory and an empty
HOME, where the lock is compared, from 17:41 to 21:33 (3 h 51 min). It built
releases 1.0 and 1.1 and, beside them, release 2.0 from synthesis, and ended:

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_loop_freq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    20 passed, 0 failed

with every project step passing (scan shift, four-state, clock report and
floorplan check of each release, the loop probe runs with their mutants for
release 1.0, the views comparison for release 1.1 and the pin-order
comparison with its broken copy for release 2.0). Record is not applicable
because the run wrote `runs/signoff.csv`; it rewrote the rows of releases 1.0
and 1.1 with R12's values, unchanged, and added release 2.0's.

The run before it, R13 at f3c572f (`runs/r13_release_2_0.rst`), was stopped
when the machine was shut down, in the derivative's ECO stage, where the
slew of the `scan_out[5]` port (1.61 ns against 1.5) was left by three
rounds and the first round took 1 h 28 min. T14 (`runs/t14_compact_eco.rst`)
tried the two fixes of 21f5beb on R13's routed database: a buffer halfway
along a port net over its slew limit, and for the derivative a margin of 0,
as sign-off's `check_antennas`, on the antenna repair after an ECO round's
router, where 30 had put in over 500 diodes. One round of 11 min then left
no miss. `signoff/pending` is removed: nothing is pending.

## Targets and measured results

Releases 1.0 and 1.1: every figure comes from run R12
(`runs/r12_release_1_1.rst`, commit 513de90) unless the row names another
run, one `make signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty
build directory and HOME; R14 built both again at 21f5beb and sign-off gave
the same figures (the same rows of `runs/signoff.csv`). Release 2.0: every
figure comes from run R14 (`runs/r14_release_2_0.rst`, commit 21f5beb), from
`signoff run` on its final database with extracted parasitics and from the
project's own steps in the same run. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | release 1.0, R12 | release 1.1, R12 | release 2.0, R14 |
|---|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +0.703 ns in func (shift +4.994); at ff +4.672, at tt +4.185 | +0.702 ns in func (shift +4.988); at ff +4.672, at tt +4.185 | +0.557 ns in func (shift +4.598); at ff +4.901, at tt +4.549 |
| hold, both modes | slack >= 0 | +0.048 ns func, +0.046 ns shift at ff | +0.048 ns func, +0.046 ns shift at ff | +0.040 ns func and shift at ff |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s on the workload run | 159.82 Mb/s | 159.82 Mb/s |
| timing loop | <= 13 core cycles | worst 12 per step change at 4x DVD and 24x CD, 10 at 159.84 Mb/s; 13 per sample as the model counts (`make loop-bench`) | the same RTL loop | the same RTL loop as release 1.1 |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | 197 pairs | 197 pairs |
| starting utilization | 48% | 48.26% placed, before the tree (R6); 49.15% routed | placement of release 1.0 | 60% target; 60.30% placed, before the tree (floorplan check) |
| outline | 2:1, frozen at RTL freeze, 3,509,000 to 3,509,700 um2 | die 2649.28 x 1324.64 um, 3,509,342 um2 | unchanged (frozen check) | 2:1 and at most 2,850,000 um2: die 2366.40 x 1183.20 um, 2,799,924 um2, ratio 2.0000 (sign-off's goal and the floorplan check) |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | 1,194,518 um2 | 1,194,518 um2 |
| planned size | 72,000 cells at TAPS = 9 (first estimated at 39,000) | 71,696 logic cells, 73,285 after synthesis | 71,717 logic cells, 73,317 after synthesis of the patched RTL | 71,717 logic cells, 73,317 after synthesis of the patched RTL |
| coverage | 90% lines and branches | 99.66% lines, 99.6% branches | 100% lines, 100% branches | 100% lines, 100% branches |
| bench mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns at ss | 3.288 ns and 0.471 ns at ss (sign-off's SPEF) | 3.296 ns and 0.478 ns | 3.381 ns and 0.486 ns at ss (the project's clock report with sign-off's SPEF) |
| clk_adc insertion | 1.0 to 2.0 ns at ss | 1.307 to 1.457 ns at the capture flops | 1.307 to 1.457 ns | 1.357 to 1.508 ns at the capture flops |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 67 / 36 ps, 70 ps at ss; 23 / 12 ps, 24 ps at ff | the same to 1 ps (`runs/capture_view_r12_eco.txt`) | 93 / 158 ps, 160 ps at ss; 32 / 59 ps, 59 ps at ff (`runs/capture_view_r14_compact.txt`) |
| clock pin slew | <= 150 ps at tt | 124.9 ps | 124.9 ps | 130.6 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over the limits at ss, tt or ff (electrical 19 of 19) | the same | none over the limits (electrical 19 of 19); worst slew 1.279 ns at u_surv_a0's addr1[6] at ss |
| static IR drop | < 3% per rail | 0.8 mV (0.04%), with 54.3 of 102.7 mW from the SRAMs' Liberty, estimate | 0.8 mV, 102.7 mW, estimate | 0.816 mV on VDD, 0.772 mV on VSS (0.05%) at 103.1 mW, estimate |
| signal layers | met1 to met4 | met1 to met4, 0 DRC, 0 antenna violations, LVS clean | the same | met1 to met4, 0 DRC, 0 antenna violations, LVS clean |
| scan | 8 chains, one domain each | all 8 chains shift a pattern on the final netlist | the same | all 8 chains shift a pattern on the final netlist |
| four-state | no unknown control output after reset | none | none, on the patched RTL | none, on the patched RTL |
| LOOP_FREQ | integrator without the proportional term, 0x0000 and 0xFFFF at the clamps | (0x07 answered 0x84) | mean within 0.7 to 1.3 LSB of NCO_STEP's mean; 16 reads each at 0xFFFF and 0x0000 | the same bench figures as release 1.1 |
| ECO cells | 36 added (diodes not counted), 0 removed | -- | 36 added, 0 removed, 0 moved; 16 diodes | -- |
| ECO nets rerouted | 78, the nets that the patch touches | -- | 78 (R11: 145, before the other wires were held) | -- |
| ECO views | LEF and pin orders unchanged | -- | equal to release 1.0's, line for line | west and east pin orders equal to release 1.0's (2 of 2) |

## Closed and open

Release 2.0, the compact derivative, closed in R14:

- **Plan and review**: `doc/compact.rst` derives the outline from release
  1.1's synthesis (60.01% of a 2346.00 x 1161.44 um core), the macro columns
  and 30 um edge channels from the macros' write-side nets, the pins, the
  grid and the trunk. The review before the first placement found no serious
  fault; its rows D1 to D7 changed the ACS region to the delay lines' band
  height (33% instead of 49% full) and corrected the IR estimate and the
  integration notes. Sign-off's IR figure (0.816 mV) answers D3 and D4.
- **Placement and routing** (K1, repeated exactly in R13 and R14): 60.30%
  placed, +1.359 ns setup at ss with ideal clocks, no global-route overflow,
  the delay-line band at 49% (met1) and 60% (met3) of its derated tracks,
  and 0 violations after detailed routing.
- **ECO stage**: the first check lists 3 slew misses (two SRAM address
  pins and the `scan_out[5]` port) and 5 slow clock leaves; one round
  repairs them all in R14 and the next check finds none. The port's buffer
  sits beside the end of chain 5, 1.55 mm from its pin, and the round's
  `repair_design` does not buffer that net, so the ECO stage now puts a
  buffer halfway along any output port's net over its slew limit. The
  derivative's antenna repair after the round's router uses a margin of 0;
  with release 1.0's 30 it had judged 172 nets and put in over 500 diodes
  (R13: a round of 1 h 28 min; R14: 25 min for the whole stage).
- **Sign-off**: SIGNOFF PASS with 29 checks passed, and every own step: 8
  chains shift, four-state, the clock report, the floorplan check (60.30%,
  2:1, 2,799,924 um2) and the pin orders against release 1.0's.
- `make signoff` builds all three releases in 3 h 51 min on this machine
  (R14), against 3 h 0 min for releases 1.0 and 1.1 alone (R12).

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
- `eco/loop_freq/wires.py`'s check that a wire keeps its shape when its type
  is set was seen to fail on a bad input only by hand, outside `make
  signoff`: `make eco1-wires-mutant` (`tests/wires_shape_mutant.py`) gives it
  an encoder that moves each wire's last point by 0.1 um, and on R13's
  release 1.1 database the unchanged script set 5 wires and the mutant
  stopped with `wires.py: FAIL net _00_ changed shape when its type was
  set`. It is not in CI, which has no routed database.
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
- Hold at ff has +0.046 ns of margin in releases 1.0 and 1.1, the least in
  shift mode, and +0.040 ns in release 2.0 (`scan_in[2]` to a scan input of
  `u_ref_adapt`).
- Release 2.0's clk_core insertion is 3.381 ns against the 3.5 ns target
  (0.119 ns of margin); the shorter trunk did not lower it, because the leaf
  trees in the narrower columns are deeper.
- Release 2.0's ECO stage fixes the `scan_out[5]` slew after routing: the
  chains are stitched by location in strips across the die, so the chains
  of the eastern strips end far from their pins on the south edge, and
  their port nets are long.
- The port-net buffer and the antenna margin of 0 in the ECO stage came
  after the plan's review and were not reviewed.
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
machine, 16 min 21 s on a clean clone of 5840ebe (11 passed) while R13
and other checks shared it, and 13 min 22 s on a clean clone of 8206b30
(11 passed, 0 failed) while R14 shared it, and 10 min 9 s on a clean clone
of 61aaa6c (11 passed, 0 failed) with the machine to itself. Before the
derivative it took 10 min on a clean clone of a8671af.

To build and sign off all three releases from a fresh clone, with `build/`
empty:

    make signoff SIGNOFF_FLAGS=--record   # releases 1.0, 1.1 (ECO 1) and 2.0 (compact), views, sign-off of each

`make views` builds release 1.0 alone, to its hand-off views, and
`make compact` release 2.0. On this machine (15 cores, 47 GB), `make signoff`
runs release 1.0 and its ECO with `NUM_CORES` 8 and `ROUTE_CORES` 12 and the
derivative beside them with `COMPACT_CORES` and `COMPACT_ROUTE_CORES` 7. R14
took 3 h 51 min from an empty build directory: release 1.0 reached its views
in 2 h 12 min and release 1.1 in 2 h 34 min, and the derivative in 2 h 47 min,
of which global and detailed routing took about 2 h on 7 threads beside
release 1.0's flow; the three sign-off runs take a lock in turn (about 25 min each), each
followed by its own steps. R12's `make signoff`, of releases 1.0 and 1.1 only, took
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
| `make eco1-wires-mutant` | `eco/loop_freq/wires.py` on release 1.1's final database, once as it is and once with a wire encoder that moves each wire's last point; the second must stop on its shape check |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes. To build the
repository exactly as release 1.0 left it, check out commit d21d299.
