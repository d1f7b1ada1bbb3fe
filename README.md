# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

LAYOUT_PICTURE

## Status

STATUS_TEXT

| target | limit | measured | run |
|---|---|---|---|
TARGET_ROWS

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
