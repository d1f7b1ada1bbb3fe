# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

![Placement after timing repair, run 05: macros grey, calibration red, estimate store orange, FIR blue, IRC green, CIC purple, FIFO pink, AHB and registers cyan](runs/placement.png)

## Status

The block is not signed off. The RTL, the reference model, the testbench, the constraints
and the flow through placement are complete at full size, with MACS_PER_RAIL = 3. No clock
tree, routing or GDS exists yet, so most sign-off checks cannot run; each stands in
signoff/pending with its reason. The figures below come from commit 5723234 (runs 01 to 05
in runs/), and the RTL is not frozen.

`signoff run signoff/dfe.toml --only lock,design,bench,coverage,mutants` passes: all
eleven bench runs, 90% line and branch coverage, and 26 of 30 mutants (16 of 20 in control
logic). The four-state reset simulation (tests/xcheck/run.sh) gives 32 passed, 0 failed.
Open: the clock trees and every target that needs them, routing, GDS and the whole
sign-off run; 90 slew violations in the calibration multipliers after placement; the
plan's placement regions, which no fence holds yet.

OpenSTA does not accept set_max_transition on pins (STA-0100), so the SDC cannot state the
plan's 0.12 ns limit on the SRAM address and mask pins. The flow applies it through a
run-time copy of the SRAM Liberty, and sign-off holds those pins, listed under
timing.macro_pin, to the SDC's design limit of 0.75 ns.

| target | limit | measured | run |
|---|---|---|---|
| throughput, mod_clk cycles per word at D = 4 | 4.0 | 4.0 | bench workload run |
| stop and restart, 200 events per domain, bit-exact | pass | pass | bench stop_mod, stop_bb |
| placed setup, mod_clk (milestone: within 5% of 12.121 ns) | -0.606 ns | -0.057 ns | run 05, ss_100C_1v60, ideal clocks |
| placed setup, bb_clk / hclk | 0 | +3.627 / +4.137 ns | run 05 |
| placed hold, all clocks | 0 | +0.122 ns | run 05, ff_n40C_1v95, ideal clocks |
| setup and hold after routing, both modes, ss and ff | 0 | not measured | no routed run yet |
| recovery and removal, every reset net | 0 | +5.4 ns recovery (placed, ideal clocks); removal not measured | run 05 |
| mod_clk insertion delay | 3.5 ns | not measured | no clock tree yet |
| clock skew, every clock | 0.6 ns | not measured | no clock tree yet |
| idle power over full-load standard-cell power | 15% | not measured | no final netlist yet |
| static IR drop per rail | 3% | not measured | grid built and connected at the floorplan |
| utilization at the floorplan | 46% | 46% (44% before taps) | run 05 |
| outline aspect ratio | at most 1.5:1 | 1.495:1 (2665 x 1783 um die) | run 05 |
| synthesized cells (size check bar) | 114,000 | 87,070 (flow synthesis) | run 05 |
| planned cells | about 38,000 | 40,778 (generic mapping, MACS_PER_RAIL = 3) | run 01 |
| coverage, lines and branches | 90% | pass | signoff coverage |
| mutants caught, all / control | 85% / 70% | 87% / 80% | signoff mutants |

## Using the repository

The project needs the machine's tools on PATH: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Magic and
Netgen, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, and `signoff`,
the sign-off command that judges every result. Only a `signoff` verdict of SIGNOFF PASS
is signed off.

The test command, run by CI, is

    make ci

It runs `signoff run signoff/dfe.toml --only lock,design,bench`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check
`scripts/check_floorplan.py`.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages under build/flow |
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
