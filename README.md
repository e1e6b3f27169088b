# Pollux-PRML

Pollux-PRML (`pollux_prml`) is the adaptive PRML read detector of a 4x DVD and
24x CD recorder chip. It captures the ADC's two 8-bit sample lanes on the west
edge, recovers channel timing with an interpolator and a 13-cycle timing loop,
equalizes to the (4, 9, 12, 9, 4) partial-response target, decides two bits
per core cycle with an eight-state Viterbi detector whose reference levels
adapt to the disc, and sends 16-bit words of NRZI channel bits to the
demodulator on the east edge. It is one flat block in sky130hd at 80 MHz with
six SRAM macros, configured over the chip's register ring. The current
releases are 1.4, in the block's frozen outline, and 2.3, the same RTL in an
outline 20% smaller.

![Routed layout, release 1.4](runs/routed.png)

![Routed layout, release 2.3](runs/routed_compact.png)

## Releases

| release | commit | what | database | verdict |
|---|---|---|---|---|
| 1.0 | d21d299 | the block as frozen, RTL at d7f4951 | at its commit | SIGNOFF PASS in R10, R11 and R12; built again at 21f5beb in R14, SIGNOFF PASS with R12's figures |
| 1.1 | 513de90 | ECO 1 on release 1.0's routed database: LOOP_FREQ at ring address 0x07 | at its commit | SIGNOFF PASS in R12; built again at 21f5beb in R14, SIGNOFF PASS with R12's figures |
| 2.0 | 21f5beb | `pollux_prml_compact`: release 1.1's function implemented again in a 2366.40 x 1183.20 um outline at 60% | at its commit | SIGNOFF PASS in R14 |
| 1.2 | b72b215 | release 1.1's function with the first detector mends, implemented again from RTL in release 1.0's outline and floorplan | at its commit | not signed off: SIGNOFF PASS in R16 (29 passed), but the project's clock report failed clk_core insertion (3.523 ns) and skew (0.732 ns), and the database came from an ECO stage resumed with changed scripts |
| 2.1 | b72b215 | the same RTL in release 2.0's outline and floorplan (`pollux_prml_compact`) | at its commit | not signed off: SIGNOFF PASS in R16 (29 passed) and every project step passed, on a database from an ECO stage resumed with changed scripts, not from one `make signoff` |
| 1.3 | a6429bc | release 1.2's function with the rate-step mend, implemented again from RTL in release 1.0's outline and floorplan | at its commit (R17) | not signed off: R17's `make signoff` stopped at its hand-off views, whose clock report failed clk_core insertion (4.359 ns) and skew (1.548 ns); its sign-off run, by hand, gave SIGNOFF FAIL (28 passed; clocks: port skew 1.184 ns) |
| 2.2 | a6429bc | the same RTL in release 2.0's outline and floorplan (`pollux_prml_compact`) | at its commit (R17) | not signed off: SIGNOFF PASS in R17 (29 passed) inside one `make signoff` from a clean checkout, and every project step passed, run by hand after that make had stopped; the requirements sign off both releases in one passing run |
| 1.4 | f13b6a6 | release 1.3's function with the REF_SHIFT mend, implemented again from RTL in release 1.0's outline and floorplan | at its commit (R20) | SIGNOFF PASS in R20 (29 passed), with release 2.3 in one `make signoff` from a clean checkout, every project step passing |
| 2.3 | f13b6a6 | the same RTL in release 2.0's outline and floorplan (`pollux_prml_compact`) | at its commit (R20) | SIGNOFF PASS in R20 (29 passed), in the same `make signoff` |

Releases 1.4 and 2.3 mend faults of the frequency detector and the reference
levels that releases 1.0 to 2.0 share, the first two of them already in
releases 1.2 and 2.1, and the third in releases 1.3 and 2.2:

- **Hand-over after a noisy blank stretch.** A long noise run in a blank
  stretch could set the mark peak above the disc's marks while no reference
  was held, and nothing cleared it, so the block never handed over again. The
  detector now drops a peak that no run has reached for 16,383 quarter
  samples while it holds no reference (specification, Frequency
  acquisition).
- **Reference levels at REF_SHIFT 0 and 1.** Each update was computed from
  the level read when its pattern was decided and added three pairs later,
  so a pattern decided in consecutive pairs moved its level past its
  samples, and at REF_SHIFT 0 a clean disc was decoded with bit errors. The
  deltas of the pairs still in flight are now taken off each error, so every
  update is computed from the level it is added to, and at REF_SHIFT 0 a
  pair whose two samples select one level takes only the newer sample's
  update (specification, Reference levels).
- **Rate steps of a CD.** After a step of the channel rate, the CD mark peak
  moved down only on an accepted spacing, so a step of +3% could leave it
  above the new marks while lone candidates kept renewing the reference,
  and the block stayed locked at the old step with every word wrong. Every
  candidate that becomes the reference now moves the peak, so the detector
  unlocks and hands over at the new rate (specification, Frequency
  acquisition; releases 1.3 and 2.2 on).
- **A change of REF_SHIFT.** The half step for rounding took the REF_SHIFT
  of the cycle in which a level's error was registered, and the shift took
  that of the next cycle, so a ring write from REF_SHIFT 15 to 0 between the
  two moved a level by up to 256 units and a clean disc read wrong words.
  REF_SHIFT is now registered with the error, and each update takes that
  one (specification, Reference levels; releases 1.4 and 2.3 only).

The mends are in `rtl/`, which holds release 1.1's RTL, LOOP_FREQ
included, with the mends. Both releases are new implementation runs of that
RTL through the release flow: release 1.4 with release 1.0's floorplan
settings (`flow/`), whose frozen die and pins it keeps, and release 2.3 with
release 2.0's (`flow/compact/`). The bench is the released bench with ECO
1's bench patch and the bench patches of the detector changes
(`eco/detector/tb.patch`, `eco/rate_step/tb.patch`), the project's bench
additions in `tests/bench/` (`core_resets.patch`), and the REF_SHIFT change's
bench patch (`eco/ref_shift/tb.patch`), which make applies
to a copy in `build/bench/`; the files in `tb/` are the locked bench and stay
as locked. The detector and REF_SHIFT patches add `+test=blank`,
`+test=refshift`, `+test=levels`, `+test=ratestep` and `+test=refchange`,
each of which fails
on the RTL before its mend and passes on the mended one
(`runs/r16_detector_change.rst`, `runs/r17_rate_step.rst`,
`runs/r19_ref_shift.rst`), and make the REF_SHIFT 0 saturation check of
`+test=detector` follow the new rule. Some tests run one after the other in
one run (`ring`, `lmsshift` and `testmode`; `refshift`, `levels` and
`refchange`; `blank` and `ratestep`), so that the bench keeps the twelve
runs that sign-off allows. `make ref-adapt-check` compares `ref_adapt` with
the model's pair update on random decided pairs at five REF_SHIFT settings
and with REF_SHIFT changing in about one cycle of three.

ECO 1's netlist scripts, its RTL patch, its make file and its sign-off
configuration (`eco/loop_freq/`, `eco/loop_freq.mk`,
`signoff/pollux_prml_loop_freq.toml`, `tests/wires_shape_mutant.py`) are no
longer part of the build or CI. They run at commit 21f5beb, where
`make eco1` builds release 1.1 on release 1.0's routed database
(`doc/eco_loop_freq.rst`). Its bench patch `eco/loop_freq/tb.patch` is still
applied to the bench. No release tag is in the repository; releases are
named by commit.

Releases 1.4 and 2.3 are signed off by run R20 (`runs/r19_ref_shift.rst`),
`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit f13b6a6
with an empty build directory and HOME and the locked files beside it. Both
releases ran from synthesis through the ECO stage without a restart
(release 1.4 in one round, release 2.3 in two) to GDS, and sign-off gave

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and all 16 steps of `make signoff` passed. Release 1.4's clk_core reaches
its sinks 2.772 to 3.219 ns after the port at ss, against 3.5, a skew of
0.447 ns against 0.6, and sign-off's port skew is 0.163 ns against 0.5. No
row is pending. The run before it, R19 on 7686829, built byte-identical
databases of release 1.4 and failed only on a pending row that had nothing
left to cover.

Releases 1.0, 1.1 and 2.0 were last built and signed off together in run
R14 (`runs/r14_release_2_0.rst`), `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of commit 21f5beb, with SIGNOFF PASS on each (29, 30 and 29
checks passed) and all 20 project steps passing. Release 1.0 was signed off
first in R10 (`runs/r10_closing.rst`) and release 1.1 in R12
(`runs/r12_release_1_1.rst`).

## Targets and measured results

Every figure comes from run R20 (`runs/r19_ref_shift.rst`), commit f13b6a6:
sign-off's run on each release's final database with its own extraction,
and the project's own steps on the same databases, all inside one
`make signoff`. Figures that rest on the SRAMs' typical-only views are
estimates. Releases 1.0 to 2.2 have their figures in R12, R14, R16 and R17.

| target | specification | release 1.4, R20 | release 2.3, R20 |
|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +0.156 ns in func (shift +4.398); at ff +4.653, at tt +4.264 | +0.163 ns in func (shift +4.239); at ff +4.727, at tt +4.334 |
| hold, both modes | slack >= 0 | +0.075 ns func, +0.047 ns shift at ff | +0.011 ns func and shift at ff |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s on the workload run | 159.82 Mb/s |
| hand-over after a noisy blank stretch | LOCKED within the usual few frames of the disc's return | LOCKED 91.2 us after the disc returned (`+test=blank`), words judged | the same RTL and bench |
| rate step of a CD | a step of 3% or more unlocks within 29.3 us plus seven frames, and the block hands over within 8 frames after that | 24 steps each way between 103.72 and 106.83 Mb/s: unlock within 12.2 frames up and 5.8 down (bound 12.5), hand-over 2.1 frames later, step within 693 ppm, words judged (`+test=ratestep`) | the same |
| clean disc at REF_SHIFT 0 | no bit error | every word judged at 4x DVD, none wrong (`+test=refshift`) | the same |
| change of REF_SHIFT | a clean disc read without error across a change | 12 changes from 15 to 0 on a 4x DVD and on a 24x CD disc, no word wrong, every level within 54 (DVD) and 52 (CD) units of ideal one frame later, limit 128 (`+test=refchange`); every level equal to the model's after every edge with REF_SHIFT changing in one cycle of three (`make ref-adapt-check`) | the same |
| levels at REF_SHIFT 0 and 1 | within the spread of their samples | LEVEL[0] and LEVEL[11] at most 17.0 units from ideal at REF_SHIFT 0 and 9.0 at REF_SHIFT 1, limit 24 (`+test=levels`); every level equal to the model's on random pairs (`make ref-adapt-check`) | the same |
| timing loop | <= 13 core cycles | worst 12 per step change at 4x DVD and 24x CD, 10 at 159.84 Mb/s (`make loop-bench`) | the same RTL loop |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | 197 pairs |
| starting utilization | 48% (2.x: 60%) | 48.35% placed, before the tree (floorplan check); the frozen die is kept | 60.45% placed, before the tree (floorplan check) |
| outline | 2:1, frozen at RTL freeze, 3,509,000 to 3,509,700 um2 (2.x: at most 2,850,000 um2) | die 2649.28 x 1324.64 um, 3,509,342 um2, equal to the frozen outline (floorplan check) | die 2366.40 x 1183.20 um, 2,799,924 um2, ratio 2.0000 |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | 1,194,518 um2 |
| planned size | 72,000 cells at TAPS = 9 | 73,649 after synthesis, 72,005 logic cells | 73,649 after synthesis, 72,005 logic cells |
| coverage | 90% lines and branches | 99.67% lines, 99.61% branches | 99.67% lines, 99.61% branches |
| bench mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns at ss | 3.219 ns and 0.447 ns at ss (the project's clock report with sign-off's SPEF); sign-off's port skew 0.163 ns at ss against 0.5 | 3.253 ns and 0.463 ns at ss; port skew 0.177 ns |
| clk_adc insertion | 1.0 to 2.0 ns at ss | 1.376 to 1.528 ns at the capture flops | 1.413 to 1.585 ns at the capture flops |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 73 / 192 ps, 192 ps at ss; 30 / 74 ps, 74 ps at ff | 80 / 145 ps, 145 ps at ss; 33 / 58 ps, 58 ps at ff (`runs/capture_view_r20_compact.txt`) |
| clock pin slew | <= 150 ps at tt | 122.0 ps | 126.5 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over the limits at ss, tt or ff (electrical 19 of 19) | none over the limits at ss, tt or ff (electrical 19 of 19) |
| static IR drop | < 3% per rail | 0.800 mV (0.04%) at 103.4 mW, of which 54.3 mW from the SRAMs' Liberty, estimate | 0.817 mV (0.05%) at 104.3 mW, of which 54.3 mW from the SRAMs' Liberty, estimate |
| signal layers | met1 to met4 | met1 to met4, 0 DRC, 0 antenna violations, LVS clean | met1 to met4, 0 DRC, 0 antenna violations, LVS clean |
| scan | 8 chains, one domain each | all 8 chains shift a pattern on the final netlist (3,496 flops) | all 8 chains shift a pattern on the final netlist (3,496 flops) |
| four-state | no unknown control output after reset | none, 25 RTL files, 5,416 clk_core and 1,354 clk_ring cycles, 140 register reads answered 0x81 | the same |
| LOOP_FREQ | integrator without the proportional term, 0x0000 and 0xFFFF at the clamps | mean within 0.7 to 1.3 LSB of NCO_STEP's mean; 16 reads each at 0xFFFF and 0x0000 | the same |
| pin orders | release 1.0's sides and order | placed by release 1.0's settings | west and east orders equal release 1.4's (2 of 2; the broken copy caught) |

## Closed and open

Closed in B19 and R20 (`runs/r19_ref_shift.rst`):

- **A change of REF_SHIFT**: `+test=refchange` fails on the RTL before the
  mend, with 19 wrong words after 5 of 24 changes from 15 to 0, and passes
  on the mended RTL, on the sign-off disc and on five more channel draws.
  The reference-level check, with REF_SHIFT changing in about one cycle of
  three, fails the RTL before the mend and passes the mended one. CI runs
  both broken copies.
- **Release 1.4's clk_core insertion and skew**: 3.219 ns and 0.447 ns at
  ss, sign-off's port skew 0.163 ns, from the ECO stage as mended in
  14f9267, in one `make signoff`.
- **Both releases signed off in one `make signoff`**: R20, SIGNOFF PASS on
  each and all 16 steps passing.
- **Rate-step bounds**: the interface notes give bounds for steps under
  1.3%, from 1.3% to 3%, and of 3% or more, where the earlier notes put the
  line at 1/64.

Closed earlier: the lost reset of `update1` (F18, B18), the rate steps of a
CD and two ECO stage faults (R17).

Open and weak points:

- `+test=refchange` changes REF_SHIFT from 15 to 0 only, on two clean discs
  with LMS cleared. Other pairs of settings and both directions are covered
  by the reference-level check alone. The words catch the fault, and the
  level reads caught it in one run of those tried.
- The sign-off bench's twelve runs took 42 s together in R19's release 1.4
  sign-off, on a loaded machine, where sign-off notes that over 40 s the
  gate-level and mutant runs slow down. R20's sign-off runs gave no such
  note.
- The rate-step bounds for steps under 3% rest on a sweep of about 2,000
  steps with a diagnostic bench that is not part of the project. The bench
  runs only 3.0% steps of a CD.
- **Hold at ff**: +0.047 ns (release 1.4) and +0.011 ns (release 2.3).
- **Setup at ss**: +0.156 ns (release 1.4) and +0.163 ns (release 2.3),
  down from +0.642 and +0.507 ns in R17, on paths of the equalizer.
- The resets run catches the lost reset of `update1` only when the flop was
  set at the reset and the stale delta is not zero. That happened in two of
  four resets with the sign-off seed and in one or two on each of eight more
  seeds. After those resets only LEVEL is read back, not TAP. The
  reference-level check never resets `ref_adapt` in mid-run.
- The ratestep run's bound of 12.5 frames lies 0.3 frames above the mended
  RTL's worst unlock, and a first bound of 10 frames failed the mended RTL
  too. LOCKED staying set for hundreds of frames was not reproduced by the
  bench, whose worst before the mend was 29.5 frames. The run covers CD
  only, and DVD rate steps are not run.
- The levels run reads 20 frames after the words match, not two as the
  fault's own procedure did: before the taps settle, about 150 us after
  reset at this rate, the samples of 00000 and 11111 spread up to 55 units,
  and the mended RTL read 34 to 36 units off there. The limit of 24 units
  lies 3 units above the 21-unit spread of the settled samples, read with a
  probe inside the design on one seed, not by the bench.
- The REF_SHIFT 1 half of the levels run alone does not catch the fault:
  3c7186e's RTL stayed inside the limit there on 2 of 10 seeds, the bench's
  own among them (17.2 units).
- A ring write to a level takes effect, but up to two updates still in
  flight, computed from the old level, land on the written value.
- The model updates the levels of a pair only when both of its patterns are
  allowed; the RTL updates each allowed sample. They differ only where two
  decoded blocks join, and the reference-level check feeds only allowed
  patterns.
- The model computes each pair from the levels as they stand, so it never
  showed the pipeline faults, and the detector check (`+test=detector`) does
  not catch a doubled update at REF_SHIFT 0 since its rule changed; the
  refshift and levels runs do.
- The detector changes and the REF_SHIFT mend were not put through a plan
  review as ECO 1 and the derivative were (`doc/design_review.rst`).
- The loop probe runs read inside the design, so they run outside the
  sign-off bench, by `make loop-bench` in CI and in `make signoff`.
- Counted per sample as the model counts, the loop reaches its 13-cycle bound
  in 0.2% of samples at 4x DVD and 0.5% at 24x CD, with no margin.
- The scan chains are stitched by location in strips across the die, so the
  chains of the eastern strips end far from their pins on the south edge,
  and the ECO stage buffers long port nets after routing.
- Sign-off's IR figure feeds every met5 strap along its whole length; the
  specification's estimate for straps fed at their ends is 6.1 mV, and both
  rest on the SRAMs' typical-only power, so they are estimates.
- The hand-off SDC picks its reference clock pins at the slow corner, and the
  LEF abstract has been parsed but not read by a place-and-route tool.
- An ADC reset needs clk_core running (`doc/interface.rst`).
- ECO 1's scripts (`eco/loop_freq/`) and `tests/wires_shape_mutant.py` run
  only at commit 21f5beb; their open points are in that commit's README.

## Tools

The project needs the installed `signoff` command, which is its sign-off and
is configured in `signoff/pollux_prml.toml` (release 1.4) and
`signoff/pollux_prml_compact.toml` (release 2.3), with no pending list,
and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, GNU patch, flock, Python 3 with NumPy, and the sky130A PDK
with sky130_fd_sc_hd and its SRAM macros (`$PDK_ROOT`). Release 1.1's
configuration, `signoff/pollux_prml_loop_freq.toml`, serves at commit
21f5beb.

## Use

The test command is `bash .ci/run`, which runs `make ci`: lint, the function
checks (lock, design, bench, coverage, mutants), the loop probe runs, the
reference-level check with its broken copies, the four-state check and the
bench cases (`make four-state-mutants`, `make bench-case-mutants`),
beside the flows of release 1.4 and of release 2.3 through global placement,
each with its constraint and floorplan checks, the floorplan check's
mutations, and `signoff run --early` on its placed database. On a clean
clone of commit f13b6a6, with the locked files beside it and an empty HOME,
it passed 15 of 15 steps in 42 min at lower priority while R20 used the
machine (`runs/r19_ref_shift.rst`). With the machine to itself it took
13 min 24 s at af0357d (`runs/r18_lost_reset.rst`). Later commits change
only records and documents.

To build and sign off both releases from a fresh clone, with `build/`
empty:

    make signoff SIGNOFF_FLAGS=--record   # releases 1.4 and 2.3 (compact), views, sign-off of each

`make views` builds release 1.4 alone, to its hand-off views, and
`make compact` release 2.3. On this machine (15 cores, 47 GB), `make signoff`
runs release 1.4 with `NUM_CORES` 8 and `ROUTE_CORES` 12 and the derivative
beside it with `COMPACT_CORES` and `COMPACT_ROUTE_CORES` 7. In R20, which
shared the machine with the end of R19 and with a CI dry run, release 1.4's
views were done 1 h 20 min after the start and release 2.3's after
1 h 53 min, and `make signoff` ended after 2 h 12 min with 16 of 16 steps
passed (`runs/r19_ref_shift.rst`).

| command | result |
|---|---|
| `make place` | synthesis, floorplan, placement and `build/flow/place.png` |
| `make cts`, `make clock-report`, `make clock-paths` | the clock trees, their figures against the targets, and the tree paths of the latest and earliest sinks |
| `make scan-shift`, `make four-state` | a shift through every chain; no unknown control output or register read after reset |
| `make four-state-mutants`, `make bench-case-mutants` | each lost-reset case in `tests/cases` must give the four-state check an unknown output, and each bench case must fail its bench run (the lost reset `resets`, REF_SHIFT taken late `refchange`; `scripts/bench_case.sh`) |
| `make route`, `make eco` | routing, and the ECO rounds on the routed database until its check finds no miss |
| `make final` | fill, GDS and `build/flow/route.png` |
| `make views` | release 1.4's hand-off views in `build/views/`: GDS, LEF, netlist, func and shift SDC, slow and fast SPEF and Liberty, west and east pin orders and the capture view, each checked |
| `make compact`, `make compact-STAGE` | release 2.3 in `build/compact/`: any stage of the release flow above (`compact-place`, `compact-cts`, `compact-route`, `compact-final`) with the compact floorplan, and `make compact` to its hand-off views in `build/compact/views/` and `build/compact/flow/route.png` |
| `make compact-compare-orders` | release 2.3's west and east pin orders against the full-size block's, release 1.4's (both views built) |
| `make place-groute`, `make compact-place-groute` | a global route of the placed design with ideal clocks, for congestion and timing before the tree |
| `make signoff` | sign-off of both releases, each followed by the project's own checks (scan shift, four-state, clock figures with the capture view, floorplan check; loop probe runs and the reference-level check for release 1.4, the pin-order comparison for release 2.3) |
| `make bench-source` | the bench copy in `build/bench/`, with the bench patches of ECO 1 and of the detector changes, the additions in `tests/bench/` and the REF_SHIFT change's patch |
| `make loop-bench` | the loop clamp and loop latency runs, which read inside the design |
| `make ref-adapt-check`, `make ref-adapt-check-mutants` | `ref_adapt` against the model's pair update on random decided pairs; each broken copy in `tests/cases` must fail it |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes. To build the
repository exactly as release 1.0 left it, check out commit d21d299.
