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

The block is **not signed off**. It is routed to GDS at full size, and the
last whole sign-off run (R8, commit 05d681a) passed 28 checks, among them
slack in both modes at ss, tt and ff, drc, lvs, antenna, ir, equiv, rtl,
crossings, gatesim, coverage and mutants. It failed electrical on one net
that the ECO added, which is listed as open. The project's own clock script
misses the clk_core insertion and skew targets.
Every open item stands in `signoff/pending` and below. The specification is
in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the
review findings in `doc/design_review.rst`.

RTL is frozen at commit d7f4951, with the die outline at 2649.28 x 1324.64
um (core 2628.90 x 1302.88 um). The floorplan check fails if a later
synthesis moves the outline, and a later RTL change needs a reason from a
report, a review row or a failing test. Every bench run for the review rows
R1 to R8 and S1 to S6 passes.

## Targets and measured results

Runs are described in `runs/index.rst`. Sign-off figures come from
`signoff run` on the routed database, with extracted parasitics; figures
that rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +0.456 ns WNS, 0 TNS, func (shift +5.087) | R8, 05d681a |
| hold, both modes | slack >= 0 | +0.076 ns func and +0.047 ns shift at ff | R8, 05d681a |
| longest paths | | ss: equalizer product1 to eq_y1; ff: survivor dout1 to traceback state, +4.714 ns | R8, 05d681a |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s on the workload run | R8, 05d681a |
| timing loop | <= 13 core cycles | 10.9 mean, 13 worst at 4x DVD (model estimate) | M2, da2980d |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | RTL, d7f4951 |
| starting utilization | 48% | 48.26% (placed, before the tree) | R6, 46b4a19 |
| outline | 2:1, frozen at RTL freeze | die 2649.28 x 1324.64 um | R6, 46b4a19 |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | R8, 05d681a |
| planned size | about 39,000 cells | 71,696 logic cells at TAPS = 9 (open, `cells_plan`) | R8, 05d681a |
| coverage | 90% lines and branches | 99.66% lines, 99.6% branches | R8, 05d681a |
| bench mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R8, 05d681a |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns at ss | 3.700 ns, 0.809 ns (open, `clock_tree`) | R8, 05d681a |
| clk_adc insertion | 1.0 to 2.0 ns at ss | 1.302 to 1.451 ns | R8, 05d681a |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 64 / 39 ps, 68 ps at ss; 22 / 12 ps, 23 ps at ff | R8, 05d681a |
| clock pin slew | <= 150 ps at tt | 130.9 ps | R8, 05d681a |
| slew, capacitance | Liberty and SDC limits | 1 net over at ss (open, `pollux_prml:electrical`) | R8, 05d681a |
| static IR drop | < 3% per rail | 0.8 mV (0.04%), with 54.3 of 102.7 mW from the SRAMs' Liberty, estimate | R8, 05d681a |
| signal layers | met1 to met4 | routed on met1 to met4, 0 DRC, 0 antenna violations | R8, 05d681a |
| scan | 8 chains, one domain each | all 8 shift a pattern on the final netlist | R8, 05d681a |
| four-state | no unknown control output after reset | none | R8, 05d681a |

## Open

- `pollux_prml:electrical`: a buffer that the ECO put on a new net to
  u_survivor_mem/u_surv_b0's din0[1] drives 82.69 fF against 81.49, and the
  pin sees 2.029 ns of slew at ss against 1.5. The ECO's own extraction does
  not see the net over its limit, even with a 20% margin.
- `clock_tree`: clk_core insertion 3.700 ns and skew 0.809 ns at ss against
  3.5 and 0.6, from `signoff/clock_report.py` with sign-off's parasitics.
  The latest registers sit behind u_dly_out's write gate, on two leaves 420
  um apart. R5 met both at 3.328 and 0.600 ns, and two changes to the leaf
  clustering made the tree slower on placement estimates, so the fix is
  still to be found (`runs/r6_signoff.rst`).
- `cells_plan`: no tap count reaches the planned 39,000 cells
  (`runs/s1_taps.rst`), and the equalizer's carry-save sum added 6,805
  (`runs/p3_equalizer_sum.rst`). The locked `cells = 78000` calls itself
  twice the plan, so the size check passes where 1.5 times 39,000 would not.
- The loop budget has no margin in its rare worst case (13 cycles when a pair
  waits for FIFO data), a model figure.
- The loop filter adds the unclamped integrator sum to the proportional
  term, while the model adds the clamped integrator. They differ only when
  the integrator clamps, which no bench run reaches.
- The hand-off SPEF files come from the flow's nominal extraction at both
  corners, and the ECO sees sign-off's maximum RC only through its margin.

## Tools

The project needs the installed `signoff` command, which is its sign-off and
is configured in `signoff/pollux_prml.toml`, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with
sky130_fd_sc_hd and its SRAM macros (`$PDK_ROOT`).

## Use

The test command is `bash .ci/run`, which runs `make ci`: lint and the
function checks (lock, design, bench, coverage, mutants) beside the flow
through global placement with its constraint and floorplan checks, the
floorplan check's mutations, and `signoff run --early` on the placed
database. It takes about 13 minutes on 15 cores.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, placement and `build/flow/place.png` |
| `make cts`, `make clock-report` | the clock trees, and their figures against the targets |
| `make scan-shift`, `make four-state` | a shift through every chain; no unknown control output after reset |
| `make route`, `make eco` | routing, and the ECO rounds on the routed database |
| `make final` | fill, GDS and `build/flow/route.png` |
| `make views` | hand-off GDS, netlist, SDC, SPEF, Liberty and LEF in `build/views/` |
| `make signoff` | the whole sign-off run, then scan shift, four-state, clock figures with the capture view, and the floorplan check |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes.
