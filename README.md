# marapi-tdi

marapi-tdi is the rotation and scale TDI compensator of a reticle inspection sensor ASIC.
It takes four stage rows per line as 12-bit pixels on eight lanes of 128 columns,
resamples every sample cross-scan with a 4-tap, 32-phase kernel by the drift that the
stage interferometer measures, adds it into a per-column line slot, and sends finished
lines to the framer, two 16-bit sums a beat. It is built in IHP SG13G2 at 118 MHz as one
top level, `marapi_tdi`, around four copies of the hardened partition `tdi_partition`,
each with five SRAM macros (twenty in the block) and three resampler lanes.

![Routed top: four partitions with their SRAM columns, and the top logic strip along the south edge](runs/marapi_tdi.png)

**The design is not signed off.** Both levels are routed to GDS and have been through
`signoff run`; the misses are listed in `signoff/pending` and below.

## Targets and results

Figures are from the runs recorded in `runs/` (named in the last column). "Flow" figures
come from OpenROAD's own extraction, the others from `signoff run` or the bench.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 8.474 ns, 250 ps setup / 50 ps hold uncertainty, 5% OCV, slow and fast corners | setup -0.019 ns at one endpoint, hold met at every corner, after the closure ECO | partition sign-off on the ECO database (runs/06) |
| core clock, top | same | setup and hold met in both modes at every corner | top sign-off 2 (runs/06) |
| flat timing | met across the hierarchy | -0.317 ns setup, -0.144 ns hold, all inside the partition before its ECO; every top and interface path met | `scripts/flat_timing.sh` (runs/06) |
| line period | at most 576 cycles at full drift | 576 cycles | bench workload run (`FIGURE line_cycles`) |
| output latency | at most 20 cycles | 17 cycles (16 with two lanes) | bench workload run, `make lanes2` |
| partition cells | at most 32,000 | 25,687 at the flow's synthesis | partition sign-off 2 (size) |
| top cells | at most 28,000 | 5,936 besides the four partitions | top synthesis (runs/06) |
| partition utilization | 53% | 53.4% placed, 56% routed | flow |
| outline | about 2.5:1, long side south | die 4,790.40 x 1,901.34 um (2.52:1); partition 1,150.08 x 1,630.44 um | floorplan |
| channels between partitions | at most 50 um | 40.32 um | floorplan |
| static IR drop | 2.0% partition, 1.0% top | partition 0.11%; top passed (figure in the unfinished run) | sign-off 2 (ir) |
| DC current density | kit limits | partition: worst Metal1 at 0.27 of its limit; top not run | `scripts/current_density.sh` |
| routing | partition Metal1-Metal5, top up to TopMetal1, grids on TopMetal1/TopMetal2 | as specified; 0 router markers, 0 antenna violations at both levels | sign-off 2 (routing, antenna) |
| DRC, LVS | clean, no waiver | partition: clean, also after its ECO; top: LVS of the partition inside open, extra DRC decks unfinished | sign-off 2, partition sign-off on the ECO database |
| interface clock skew | within 100 ps at slow | 309 ps | `scripts/interface_skew.sh` |
| power | (recorded) | 43.4 mW per partition at the workload | partition sign-off 2 (power) |

## Status

Closed: the specification and its review, the reference model, the whole RTL (frozen at
350b753; see the specification), the testbench with ten runs against the model, coverage
and mutants at both levels, both levels placed, routed and streamed and through sign-off
runs, flat timing, and CI.

Open, each in `signoff/pending` with its figure: the partition's last 19 ps of setup and
one clock pin's slew at typical; the top's capacitance misses and scan-out port buffers
(it has no closure ECO yet), LVS of the partition inside the top, the top's DRC with the
kit's extra decks, the levels, goals and record checks of a finished top run; the
interface clock skew; the top's current density and scan shift. The partition's timing
views still come from its database before the ECO. The dark-level subtraction ECO is not
started.

## Using the repository

You need the installed EDA tools of the build machine (Yosys with read_slang, OpenROAD and
ORFS in `$FLOW_HOME`, OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3, and the sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs on every landing: case files against the model, lock, design, bench, coverage and mutants at both levels, the two-lane setting, the four-state simulation, the partition through placement with its checks and the floorplan check, the scan shift through the placed partition's chains, and `signoff run --early` at both levels (about 20 minutes on 4 cores) |
| `make signoff` | every level from a clean checkout to GDS with the partition's closure ECO, `signoff run` at both levels, the hand-off views and every own check (hours) |
| `make function` | lock, design, bench, coverage and mutants at both levels |
| `make lanes2` | a bench run of the two-lane setting |
| `make fourstate`, `make scan-shift` | the own checks, each with its failing case |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make top-final`, `make views` | flow stages and the hand-off views |

`build/` holds every result; point it at a scratch folder (`ln -s /scratch/marapi build`)
before the first run.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | the testbenches, the reference model and the generated case files |
| `constraints/` | one SDC per level for the func and shift modes |
| `flow/` | the flow's Tcl library, per-level settings and the top's pin order |
| `signoff/` | the sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks |
| `doc/` | the specification, the interface specification, the design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
