# marapi-tdi

marapi-tdi is the rotation and scale TDI compensator of a reticle inspection sensor ASIC.
It takes four stage rows per line as 12-bit pixels on eight lanes of 128 columns,
resamples every sample cross-scan with a 4-tap, 32-phase kernel by the drift that the
stage interferometer measures, adds it into a per-column line slot, and sends finished
lines to the framer, two 16-bit sums a beat. It is built in IHP SG13G2 at 118 MHz as one
top level, `marapi_tdi`, around four copies of the hardened partition `tdi_partition`,
each with five SRAM macros (twenty in the block).

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

## Using the repository

You need the installed EDA tools of the build machine (Yosys with read_slang, OpenROAD and
ORFS in `$FLOW_HOME`, OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3, and the sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing (case files against the model, lock, design, bench and mutants at both levels, the other lane setting, the partition through placement with its checks, and `signoff run --early` at both levels) |
| `make function` | lock, design, bench and mutants at both levels |
| `make lanes2` | a bench run of the two-lane setting |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make top-place` | the flow through placement at each level |

`build/` holds every result; point it at a scratch folder (`ln -s /scratch/marapi build`)
before the first run.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | the testbench, the reference model and the generated case files |
| `constraints/` | one SDC per level for the func and shift modes |
| `flow/` | the flow's Tcl library and per-level settings |
| `signoff/` | the sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | the specification, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
