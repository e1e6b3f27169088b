# Pollux-PRML

Pollux-PRML (`pollux_prml`) is the adaptive PRML read detector of a 4x DVD and
24x CD recorder chip. It captures the ADC's two 8-bit sample lanes on the west
edge, recovers channel timing with an interpolator and a 13-cycle timing loop,
equalizes to the (4, 9, 12, 9, 4) partial-response target, decides two bits
per core cycle with an eight-state Viterbi detector whose reference levels
adapt to the disc, and sends 16-bit words of NRZI channel bits to the
demodulator on the east edge. It is one flat block in sky130hd at 80 MHz with
six SRAM macros, configured over the chip's register ring.

![Placed layout](runs/placement.png)

The block is **not signed off**. The flow has reached the clock tree, with
designed trunks that meet the clock targets on placement estimates. Global
routing overflowed at one delay line's read pins until that macro's top edge
was aligned to the routing grid; with it aligned, the flow's global route has
no overflow (run R4, `runs/r0_route_trial.rst`), with 8 antenna violations
left after repair. Detailed routing, GDS and sign-off have not been run yet. The specification is in
`doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review
findings in `doc/design_review.rst`.

## Targets and measured results

Runs are described in `runs/index.rst`; each figure names the commit of the
RTL it was measured on.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at ss with 5% OCV | 12.5 ns, slack >= 0 | +1.242 ns WNS, 0 TNS after placement, ideal clocks | P3, 2cf9e0f |
| hold at ff | slack >= 0 | +0.142 ns after placement | P3, 2cf9e0f |
| throughput | 2 bits per cycle, >= 159.5 Mb/s | 159.82 Mb/s | B1, 519a3f9 |
| timing loop | <= 13 core cycles | 10.9 mean, 13 worst at 4x DVD (model estimate) | M2, da2980d |
| final decision latency | <= 255 pairs | 197 pairs (checked at elaboration) | RTL, 519a3f9 |
| starting utilization | 48% | 48.24% | P3, 2cf9e0f |
| outline | 2:1 | die 2649.28 x 1324.64 um | P3, 2cf9e0f |
| macro area | >= 1,194,000 um2 | 1,194,518 um2 | P3, 2cf9e0f |
| planned size | about 39,000 cells | 71,739 logic cells at TAPS = 9 | S3, 2cf9e0f |
| bench mutants | 26 of 30, 14 of 20 control | 18 of 30, 17 of 20 | B1, 519a3f9 |
| clk_core insertion and skew | < 3.5 ns, < 0.6 ns | 3.224 ns, 0.501 ns after the tree, placement estimate | R4, 629614f |
| clk_adc insertion | 1.0 to 2.0 ns | 1.357 to 1.517 ns, estimate | R4, 629614f |
| lane capture skew | < 400 ps per lane, < 800 ps lane to lane | 37 / 172 ps, 189 ps at ss; 14 / 81, 88 ps at ff, estimate | R4, 629614f |
| static IR drop | < 3% per rail | not run (4.2 to 6.1 mV estimated in the specification) | |
| signal layers | met1 to met4 | global route on met1 to met4, no overflow | R4, 629614f |
| coverage | 90% lines and branches | not run (from RTL freeze) | |

## Open

- 8 antenna violations after global routing, then detailed routing, GDS,
  the whole sign-off run and the hand-off views.
- Mutants: 18 of 30 caught, listed in `signoff/pending` with the survivors'
  causes in `runs/b1_bench_mutants.rst`.
- Size: no tap count reaches the planned 39,000 cells (`runs/s1_taps.rst`),
  and the equalizer's carry-save sum added 6,805 (`runs/p3_equalizer_sum.rst`).
  The locked `cells = 78000` calls itself twice the plan, so the size check
  passes where 1.5 times 39,000 would not; listed as `cells_plan`.
- The loop budget has no margin in its rare worst case (13 cycles when a pair
  waits for FIFO data), a model figure.
- RTL freeze is not declared, and the outline still follows each synthesis.

## Tools

The project needs the installed `signoff` command, which is its sign-off and
is configured in `signoff/pollux_prml.toml`, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with
sky130_fd_sc_hd and its SRAM macros (`$PDK_ROOT`).

## Use

The test command is `bash .ci/run`, which runs `make ci`: lint, the
function checks (lock, design, bench, mutants), the flow through global
placement with its constraint and floorplan checks, the floorplan check's
mutations, and `signoff run --early` on the placed database.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, placement and `build/flow/place.png` |
| `make cts`, `make clock-report` | the clock trees, and their figures against the targets |
| `make scan-shift`, `make four-state` | a shift through every chain; no unknown control output after reset |
| `make final` | clock tree, routing, GDS |
| `make views` | hand-off GDS, netlist, SDC, SPEF and Liberty in `build/views/` |
| `make signoff` | the whole sign-off run |
| `python3 model/run_long.py long` | the model's long adapted read |

Stages rebuild when the content of their inputs changes.
