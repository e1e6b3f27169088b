# Pollux-PRML

Pollux-PRML (`pollux_prml`) is the adaptive PRML read detector of a 4x DVD and
24x CD recorder chip. It captures the ADC's two 8-bit sample lanes on the west
edge, recovers channel timing with an interpolator and a 13-cycle timing loop,
equalizes to the (4, 9, 12, 9, 4) partial-response target, decides two bits
per core cycle with an eight-state Viterbi detector whose reference levels
adapt to the disc, and sends 16-bit words of NRZI channel bits to the
demodulator on the east edge. It is one flat block in sky130hd at 80 MHz with
six SRAM macros, configured over the chip's register ring. The current
releases are 1.2, in the block's frozen outline, and 2.1, the same RTL in an
outline 20% smaller.

![Routed layout, release 1.2](runs/routed.png)

![Routed layout, release 2.1](runs/routed_compact.png)

## Releases

| release | commit | what | database | verdict |
|---|---|---|---|---|
| 1.0 | d21d299 | the block as frozen, RTL at d7f4951 | at its commit | SIGNOFF PASS in R10, R11 and R12; built again at 21f5beb in R14, SIGNOFF PASS with R12's figures |
| 1.1 | 513de90 | ECO 1 on release 1.0's routed database: LOOP_FREQ at ring address 0x07 | at its commit | SIGNOFF PASS in R12; built again at 21f5beb in R14, SIGNOFF PASS with R12's figures |
| 2.0 | 21f5beb | `pollux_prml_compact`: release 1.1's function implemented again in a 2366.40 x 1183.20 um outline at 60% | at its commit | SIGNOFF PASS in R14 |
| 1.2 | b72b215 | release 1.1's function with the detector mends, implemented again from RTL in release 1.0's outline and floorplan | `build/flow/db/final.odb` | SIGNOFF PASS in R16 (29 passed); the project's clock report fails clk_core insertion (3.523 ns) and skew (0.732 ns) |
| 2.1 | b72b215 | the same RTL in release 2.0's outline and floorplan (`pollux_prml_compact`) | `build/compact/flow/db/final.odb` | SIGNOFF PASS in R16 (29 passed), every project step passed |

Releases 1.2 and 2.1 mend faults of the frequency detector and the reference
levels that releases 1.0 to 2.0 share:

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

The change is in `rtl/`, which now holds release 1.1's RTL, LOOP_FREQ
included, with the mends. Both releases are new implementation runs of that
RTL through the release flow: release 1.2 with release 1.0's floorplan
settings (`flow/`), whose frozen die and pins it keeps, and release 2.1 with
release 2.0's (`flow/compact/`). The bench is the released bench with ECO 1's
bench patch and the change's own (`eco/detector/tb.patch`), which make
applies to a copy in `build/bench/`. The patch adds `+test=blank`,
`+test=refshift` and `+test=levels`, which fail on the RTL before the mends
and pass on the mended one (`runs/r16_detector_change.rst`), and makes the
REF_SHIFT 0 saturation check of `+test=detector` follow the new rule. Some
tests run one after the other in one run (`ring`, `lmsshift` and
`testmode`; `refshift` and `levels`), so that the bench keeps the twelve
runs that sign-off allows. `make ref-adapt-check` compares `ref_adapt` with
the model's pair update on random decided pairs at five REF_SHIFT settings.

ECO 1's netlist scripts, its RTL patch, its make file and its sign-off
configuration (`eco/loop_freq/`, `eco/loop_freq.mk`,
`signoff/pollux_prml_loop_freq.toml`, `tests/wires_shape_mutant.py`) are no
longer part of the build or CI. They run at commit 21f5beb, where
`make eco1` builds release 1.1 on release 1.0's routed database
(`doc/eco_loop_freq.rst`). Its bench patch `eco/loop_freq/tb.patch` is still
applied to the bench. No release tag is in the repository; releases are
named by commit.

Both releases are signed off in run R16 (`runs/r16_detector_change.rst`).
Their layout ran from synthesis on a fresh clone with an empty build
directory and HOME. The ECO stage did not converge with the scripts it
started with: slow clock leaves were split wrongly and kept stale antenna
diodes, and the scripts were mended three times during the run, with the
stage taken up again where it had stopped (`ECO_RESUME`). The sign-off runs
and the project's steps then ran one by one as `make signoff` lists them,
on the databases that the run left:

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the 16 project steps, 15 passed. Release 1.2's clock report failed:
clk_core reaches its latest sink 3.523 ns after the port at ss, against
3.5, and its skew is 0.732 ns, against 0.6. The ECO rounds that split slow
clock leaves put new leaf buffers on long feeds, and release 1.2 is not
closed on these two targets. Release 2.1 passed every step (3.297 ns and
0.563 ns). Record is not applicable, because `--record` wrote
`runs/signoff.csv`.

Releases 1.0, 1.1 and 2.0 were last built and signed off together in run
R14 (`runs/r14_release_2_0.rst`), `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of commit 21f5beb, with SIGNOFF PASS on each (29, 30 and 29
checks passed) and all 20 project steps passing. Release 1.0 was signed off
first in R10 (`runs/r10_closing.rst`) and release 1.1 in R12
(`runs/r12_release_1_1.rst`).

## Targets and measured results

Every figure comes from run R16 (`runs/r16_detector_change.rst`): sign-off's
run on each release's final database with its own extraction, and the
project's own steps in the same run. Release 1.2 was built at commit
b72b215 and release 2.1 at commit b72b215, the clone's commit at sign-off (the
ECO rounds of each ran with earlier scripts, `runs/r16_detector_change.rst`). Figures that rest on the SRAMs'
typical-only views are estimates. Releases 1.0, 1.1 and 2.0 have their
figures in R12 and R14 (`runs/r12_release_1_1.rst`,
`runs/r14_release_2_0.rst`).

| target | specification | release 1.2, R16 | release 2.1, R16 |
|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +0.196 ns in func (shift +4.950); at ff +4.754, at tt +4.369 | +0.229 ns in func (shift +4.719); at ff +4.617, at tt +4.137 |
| hold, both modes | slack >= 0 | +0.041 ns func and shift at ff | +0.033 ns func and shift at ff |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s on the workload run | 159.82 Mb/s |
| hand-over after a noisy blank stretch | LOCKED within the usual few frames of the disc's return | LOCKED 91.2 us after the disc returned (`+test=blank`), words judged | the same RTL and bench |
| clean disc at REF_SHIFT 0 | no bit error | 766 words judged at 4x DVD, none wrong (`+test=refshift`) | the same |
| levels at REF_SHIFT 0 and 1 | within the spread of their samples | LEVEL[0] and LEVEL[11] at most 17.0 units from ideal at REF_SHIFT 0 and 9.0 at REF_SHIFT 1, limit 24 (`+test=levels`); every level equal to the model's on random pairs (`make ref-adapt-check`) | the same |
| timing loop | <= 13 core cycles | worst 12 per step change at 4x DVD and 24x CD, 10 at 159.84 Mb/s (`make loop-bench`) | the same RTL loop |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | 197 pairs |
| starting utilization | 48% (2.1: 60%) | 48.38% placed, before the tree (floorplan check); the frozen die is kept | 60.41% placed, before the tree (floorplan check) |
| outline | 2:1, frozen at RTL freeze, 3,509,000 to 3,509,700 um2 (2.1: at most 2,850,000 um2) | die 2649.28 x 1324.64 um, 3,509,342 um2, equal to the frozen outline (floorplan check) | die 2366.40 x 1183.20 um, 2,799,924 um2, ratio 2.0000 |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | 1,194,518 um2 |
| planned size | 72,000 cells at TAPS = 9 | 73,572 after synthesis, 71,934 logic cells | 73,572 after synthesis, 71,934 logic cells |
| coverage | 90% lines and branches | 99.67% lines, 99.61% branches | 99.67% lines, 99.61% branches |
| bench mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns at ss | **missed**: 3.523 ns and 0.732 ns at ss (the project's clock report with sign-off's SPEF); sign-off's own clock check passes, with a skew figure of 0.673 ns | 3.297 ns and 0.563 ns at ss (the project's clock report with sign-off's SPEF) |
| clk_adc insertion | 1.0 to 2.0 ns at ss | 1.368 to 1.520 ns at the capture flops | 1.404 to 1.585 ns at the capture flops |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 32 / 68 ps, 73 ps at ss; 11 / 24 ps, 25 ps at ff | 167 / 242 ps, 242 ps at ss; 64 / 90 ps, 90 ps at ff (`runs/capture_view_r16_compact.txt`) |
| clock pin slew | <= 150 ps at tt | 126.3 ps | 128.4 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over the limits at ss, tt or ff (electrical 19 of 19) | none over the limits at ss, tt or ff (electrical 19 of 19) |
| static IR drop | < 3% per rail | 0.800 mV (0.04%) at 106.3 mW, of which 54.3 mW from the SRAMs' Liberty, estimate | 0.816 mV (0.05%) at 104.3 mW, of which 54.3 mW from the SRAMs' Liberty, estimate |
| signal layers | met1 to met4 | met1 to met4, 0 DRC, 0 antenna violations, LVS clean | met1 to met4, 0 DRC, 0 antenna violations, LVS clean |
| scan | 8 chains, one domain each | all 8 chains shift a pattern on the final netlist (3,492 flops) | all 8 chains shift a pattern on the final netlist (3,492 flops) |
| four-state | no unknown control output after reset | none, 25 RTL files, 1,488 clk_core and 372 clk_ring cycles | none, 25 RTL files |
| LOOP_FREQ | integrator without the proportional term, 0x0000 and 0xFFFF at the clamps | mean within 0.7 to 1.3 LSB of NCO_STEP's mean; 16 reads each at 0xFFFF and 0x0000 | the same |
| pin orders | release 1.0's sides and order | placed by release 1.0's settings | west and east orders equal release 1.2's (2 of 2; the broken copy caught) |

## Closed and open

Closed in R16 (`runs/r16_detector_change.rst`):

- **Hand-over after a noisy blank stretch**: `+test=blank` (a noisy blank
  stretch past the spacing counter's saturation, then the disc) fails on
  release 1.1's RTL with LOCKED still 0 eight frames after the disc
  returned, and passes on the mended RTL, which relocks in 91.2 us.
- **REF_SHIFT 0 within a pair**: `+test=refshift` (a clean 4x DVD at
  ADAPT_GAIN 0x0002, every word judged) fails on release 1.1's RTL with 19
  errors, wrong words among them, and passes on the mended RTL.
- **Levels across pairs**: `+test=levels` (a clean DVD at 159.84 Mb/s,
  LEVEL[0] and LEVEL[11] read every half frame at REF_SHIFT 0 and 1, within
  24 units) fails on 3c7186e's RTL (112 units at REF_SHIFT 0) and passes on
  the mended RTL (17.0 and 9.0 units). `make ref-adapt-check` finds every
  level equal to the model's after every edge on 3,000 random pairs at each
  of five REF_SHIFT settings; 3c7186e's RTL and both broken copies fail it.
- **Specification and model**: Frequency acquisition and Reference levels
  state the rules that the RTL now holds, and the model's pair update is the
  one that the reference-level check compares against.
- **Layout**: release 1.2 keeps the frozen die, which the sized outline
  would have outgrown by 5.44 x 2.72 um; its starting utilization is 48.38%.
  Release 2.1 came out at release 2.0's outline, 60.41%.

Open and weak points:

- **Release 1.2's clk_core insertion and skew**: 3.523 ns and 0.732 ns at
  ss against 3.5 and 0.6 (project clock report, R16). The ECO stage split
  slow leaves onto long feeds over eight rounds. Which sinks arrive latest
  was not read in R16. A layout run with the mended ECO scripts from round
  0 has not been made.
- **Setup margin**: +0.196 ns (release 1.2) and +0.229 ns (release 2.1) at
  ss, against +0.70 and +0.56 in releases 1.1 and 2.0; the reference-level
  mend adds 6,100 um2 of cells and the worst path was not read in R16.
- **Hold at ff**: +0.041 ns (release 1.2) and +0.033 ns (release 2.1).
- **Release 2.1's skew**: 0.563 ns against 0.6.
- **The ECO stage converged only with three script changes during R16**,
  and each release's databases come from rounds run with earlier scripts.
  A fresh `make signoff` at the current commit has not been run.
- The levels run reads 20 frames after the words match, not two as the
  fault's own procedure did: before the taps settle, about 150 us after
  reset at this rate, the samples of 00000 and 11111 spread up to 55 units,
  and the mended RTL read 34 to 36 units off there. The limit of 24 units
  lies 3 units above the 21-unit spread of the settled samples, read with a
  probe inside the design on one seed, not by the bench. The mended RTL reads
  17.0 units at REF_SHIFT 0 on the bench's seed.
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
- The detector change was not put through a plan review as ECO 1 and the
  derivative were (`doc/design_review.rst`).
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
is configured in `signoff/pollux_prml.toml` (release 1.2) and
`signoff/pollux_prml_compact.toml` (release 2.1), and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, GNU patch, flock, Python 3 with NumPy, and the sky130A PDK
with sky130_fd_sc_hd and its SRAM macros (`$PDK_ROOT`). Release 1.1's
configuration, `signoff/pollux_prml_loop_freq.toml`, serves at commit
21f5beb.

## Use

The test command is `bash .ci/run`, which runs `make ci`: lint, the function
checks (lock, design, bench, coverage, mutants), the loop probe runs and the
reference-level check with its broken copies, beside the flows of release
1.2 and of release 2.1 through global placement, each with its constraint
and floorplan checks, the floorplan check's mutations, and `signoff run
--early` on its placed database. On a clean clone of commit 862ee21, with
an empty HOME, it passed 12 of 12 steps in 9 min 35 s with the machine to
itself, and 12 of 12 in 24 min 16 s on 115eff3 at lower priority while R16
used the machine. Later commits change only the README.

To build and sign off both releases from a fresh clone, with `build/`
empty:

    make signoff SIGNOFF_FLAGS=--record   # releases 1.2 and 2.1 (compact), views, sign-off of each

`make views` builds release 1.2 alone, to its hand-off views, and
`make compact` release 2.1. On this machine (15 cores, 47 GB), `make signoff`
runs release 1.2 with `NUM_CORES` 8 and `ROUTE_CORES` 12 and the derivative
beside it with `COMPACT_CORES` and `COMPACT_ROUTE_CORES` 7. In R16 both
releases were routed within 65 minutes of the start; the ECO stage and its
restarts then took over two hours (`runs/r16_detector_change.rst`). A
`make signoff` of the current commit from an empty build directory has not
been run.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, placement and `build/flow/place.png` |
| `make cts`, `make clock-report`, `make clock-paths` | the clock trees, their figures against the targets, and the tree paths of the latest and earliest sinks |
| `make scan-shift`, `make four-state` | a shift through every chain; no unknown control output after reset |
| `make route`, `make eco` | routing, and the ECO rounds on the routed database until its check finds no miss |
| `make final` | fill, GDS and `build/flow/route.png` |
| `make views` | release 1.2's hand-off views in `build/views/`: GDS, LEF, netlist, func and shift SDC, slow and fast SPEF and Liberty, west and east pin orders and the capture view, each checked |
| `make compact`, `make compact-STAGE` | release 2.1 in `build/compact/`: any stage of the release flow above (`compact-place`, `compact-cts`, `compact-route`, `compact-final`) with the compact floorplan, and `make compact` to its hand-off views in `build/compact/views/` and `build/compact/flow/route.png` |
| `make compact-compare-orders` | release 2.1's west and east pin orders against the full-size block's, release 1.2's (both views built) |
| `make place-groute`, `make compact-place-groute` | a global route of the placed design with ideal clocks, for congestion and timing before the tree |
| `make signoff` | sign-off of both releases, each followed by the project's own checks (scan shift, four-state, clock figures with the capture view, floorplan check; loop probe runs and the reference-level check for release 1.2, the pin-order comparison for release 2.1) |
| `make bench-source` | the bench copy in `build/bench/`, with ECO 1's and the detector change's bench patches |
| `make loop-bench` | the loop clamp and loop latency runs, which read inside the design |
| `make ref-adapt-check`, `make ref-adapt-check-mutants` | `ref_adapt` against the model's pair update on random decided pairs; each broken copy in `tests/cases` must fail it |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes. To build the
repository exactly as release 1.0 left it, check out commit d21d299.
