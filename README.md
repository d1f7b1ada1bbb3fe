# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

![Cells of the routed database, run 07: macros grey, channel blockages pale, calibration red, estimate store orange, FIR blue, IRC green, CIC purple, FIFO pink, AHB and registers cyan](runs/routed_r07.png)

## Status

The block is not signed off. It is placed, routed and streamed to GDS at full size, and the
whole sign-off has run on the routed design (run 07 in runs/). The figures below come from
that run unless the table says otherwise; its RTL is commit 5965970 and its flow commit
89e3e97 with the global-routing settings of 8c6c867. Every check that fails stands in
signoff/pending with its figure.

dfe is one flat level, so the sign-off command's own timing, on the flat routed layout with
freshly extracted parasitics, is the block's flat timing. No other timing view is made.

RTL freeze: the RTL is frozen at commit 8c6c867. Its one change after the trial netlist
gives each FIR rail one history write register for both SRAM copies, because synthesis
merged the two equal registers and the merged register's start state matched neither RTL
copy in the rtl check. At the floorplan of that RTL the standard cells and taps take
613,916 um2 (87,347 cells, 50,279 um2 of taps) and the eight SRAMs 1,525,700 um2. At the
plan's 46% that gives a core of 4.65 mm2, and the outline stays 2665 x 1783 um (1.495:1),
at 45.97%.

Closed in run 07: routing with 0 violations, antennas, DRC (0, SRAMs as black boxes), LVS,
the grid, IR drop, macros, equivalence with the synthesized netlist, gate-level simulation,
structure, crossings, constraints, exceptions, and every project check except the clock
tree. Open:

- setup in the loop model's recursion, -0.488 ns at ss_100C_1v60 (12 endpoints);
- hold in shift mode, -3.43 ns (180 endpoints), with 74 output holds and 2 removal checks,
  from scan_clk reaching the three clock muxes at different times; the flow now balances
  them (commit 3b94e10), not yet in a routed run;
- hold from scan_in[2] to the first flop of chain 2, -0.60 ns; the flow SDC now lets hold
  repair reach it (commit f749d68);
- 1,285 pins over the 0.75 ns slew limit and 12 over capacitance at ss_100C_1v60, mostly
  hold buffers; the flow now repairs slew after hold repair (commit 3b94e10);
- the mod_clk tree: insertion 5.31 ns against 3.5 ns, skew 1.13 ns and hclk skew 0.73 ns
  against 0.6 ns, port-register skew 0.63 ns against 0.5 ns, and 11 clock pins over 150 ps
  of slew at tt; no trunk along the MAC channel was built;
- the rtl check on the run 07 netlist, which has the two history registers; the frozen RTL
  has one;
- runs/signoff.csv, which a whole run with --record writes;
- the placement regions of the plan: no fence holds them, and the calibration unit lies
  partly in the north strip. An exclusive region was tried and dropped (run 07's record).

OpenSTA does not accept set_max_transition on pins (STA-0100), so the SDC cannot state the
plan's 0.12 ns limit on the SRAM address and mask pins. The flow applies it through a
run-time copy of the SRAM Liberty, and sign-off holds those pins, listed under
timing.macro_pin, to the SDC's design limit of 0.75 ns.

| target | limit | measured | run |
|---|---|---|---|
| throughput, mod_clk cycles per word at D = 4 | 4.0 | 4.0 | sign-off bench, run 07 |
| stop and restart, 200 events per domain, bit-exact | pass | pass | bench stop_mod, stop_bb |
| setup, func, ss_100C_1v60 / tt / ff | 0 | -0.488 / +0.648 / +1.053 ns | sign-off slack, run 07 |
| hold, func, ss / tt / ff | 0 | -0.599 / -0.383 / -0.258 ns | sign-off slack, run 07 |
| setup, shift, ss | 0 | +8.371 ns | sign-off slack, run 07 |
| hold, shift, ss / tt / ff | 0 | -3.430 / -1.961 / -1.304 ns | sign-off slack, run 07 |
| mod_clk insertion delay, ss with derates | 3.5 ns | 5.306 ns | scripts/clock_tree.tcl, run 07 |
| clock skew at the registers: mod_clk / hclk / bb_clk | 0.6 ns | 1.131 / 0.733 / 0.080 ns | scripts/clock_tree.tcl, run 07 |
| slew at ss_100C_1v60 | 0.75 ns | 1,285 pins over, worst 3.19 ns | sign-off electrical, run 07 |
| idle power over full-load standard-cell power | 15% | 9.4% (9.26 / 98.55 mW, typical corner) | scripts/idle_power.sh, run 07 |
| power on the workload, SRAMs at their Liberty (estimate) | | 77.4 mW, 43.8 mW of it SRAM | sign-off power, run 07 |
| static IR drop per rail | 3% | 0.50% (9.0 mV) | sign-off ir, run 07 |
| DRC / LVS / antennas / router | 0 | 0 / pass / 0 / 0 | sign-off, run 07 |
| scan chains shifted on the final netlist | 8 of 8 | 8 of 8 | scripts/scan_flush.sh, run 07 |
| utilization at the floorplan | 46% | 45.98% (48.4% placed) | scripts/utilization.py, run 07 |
| outline aspect ratio | at most 1.5:1 | 1.495:1 (2665 x 1783 um die) | run 07 |
| synthesized cells (size check bar) | 114,000 | 87,062 | sign-off size, run 07 |
| planned cells | about 38,000 | 40,778 (generic mapping, MACS_PER_RAIL = 3) | run 01 |
| coverage, lines / branches | 90% | 97.6% / 96.6% | sign-off coverage, run 07 |
| mutants caught, all / control | 85% / 70% | 87% / 80% | sign-off mutants, run 07 |

## Using the repository

The project needs the machine's tools on PATH: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Magic and
Netgen, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, and `signoff`,
the sign-off command that judges every result. Only a `signoff` verdict of SIGNOFF PASS
is signed off.

The test command, run by CI, is

    make ci

It runs `signoff run signoff/dfe.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, `signoff run --early` on the placed database, and the floorplan
and scan check `scripts/check_floorplan.py`. It takes about 20 minutes with 8 threads.

`make signoff` rebuilds every result from a clean checkout: synthesis, floorplan,
placement, clock tree, routing and GDS (`make flow`, about 2 hours with 8 threads), then
the whole `signoff run signoff/dfe.toml` (about 25 minutes) and the project's own checks,
`scripts/project_checks.sh`. Those measure what the sign-off command does not: the
four-state reset simulation (tests/xcheck), the scan shift of every chain on the final
netlist (scripts/scan_flush.sh, tests/scan), mod_clk insertion delay and the skew of every
clock (scripts/clock_tree.tcl), idle against full-load power (scripts/idle_power.sh,
tests/power), utilization as the plan defines it (scripts/utilization.py) and the IR feed
points at the met5 straps' ends (scripts/feed_points.py, tests/physcheck). Each fails when
it cannot run, and each was seen to fail once on a bad input.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages under build/flow; from placement on, each starts from the saved database of the one before |
| `make signoff` | the whole flow, the sign-off run and the project checks |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |
| `python3 -m pytest model/tests` | model tests |
| `tb/run.sh [test]` | builds the top-level testbench with Verilator and runs it |
| `tests/unit/*/run.sh` | unit testbenches |

build/ is a link to a folder outside the checkout, so a clean checkout starts empty.

## Documents

- doc/specification.rst: the design, its arithmetic, memories, clocks, reset and floorplan,
  with the units' sections in doc/units/
- doc/interface.rst: ports and registers
- doc/design_review.rst: review findings and the tests that cover them
- runs/: the run table and a record of each run that decided something
