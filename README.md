# marapi-tdi

marapi-tdi is the rotation and scale TDI compensator of a reticle inspection sensor ASIC.
It takes four stage rows per line as 12-bit pixels on eight lanes of 128 columns,
resamples every sample cross-scan with a 4-tap, 32-phase kernel by the drift that the
stage interferometer measures, adds it into a per-column line slot, and sends finished
lines to the framer, two 16-bit sums a beat. It is built in IHP SG13G2 at 118 MHz as one
top level, `marapi_tdi`, around four copies of the hardened partition `tdi_partition`,
each with five SRAM macros (twenty in the block) and three resampler lanes.

![Routed top: four partitions with their SRAM columns, and the top logic strip along the south edge](runs/marapi_tdi.png)

**The design is not signed off.** Both levels are routed to GDS and have been through a
whole `signoff run`; the misses are listed in `signoff/pending` and below.

## Targets and results

Figures are from the commit that adds this table unless a run is named. "Flow" figures
come from OpenROAD's own extraction; sign-off figures from `signoff run`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.474 ns, 250 ps setup / 50 ps hold uncertainty, 5% OCV | top: setup and hold met in both modes at every corner; partition: setup -0.19 ns, hold -0.106 ns before the closure ECO | first sign-off runs (runs/03) |
| line period | at most 576 cycles at full drift | 576 cycles | bench workload run (`FIGURE line_cycles`) |
| output latency | at most 20 cycles | 17 cycles (16 with two lanes) | bench workload run (`FIGURE output_latency_cycles`), `make lanes2` |
| partition cells | at most 32,000 | 17,751 logic cells at the first synthesis; size check passed | runs/01, first sign-off run |
| top cells | at most 28,000 | size check passed | first sign-off run |
| partition utilization | 53% | 53.4% at placement, 56% routed | flow (check_floorplan, final report) |
| outline | about 2.5:1, long side south | die 4,790.4 x 1,901.34 um (2.52:1); partition 1,150.08 x 1,630.44 um | floorplan |
| channels between partitions | at most 50 um | 40.32 um | floorplan |
| static IR drop | 2.0% partition, 1.0% top | partition 0.11% (VDD 1.28 mV, VSS 1.22 mV); top not measured yet | first partition sign-off run (ir) |
| DC current density | kit limits | partition: worst Metal1 at 0.27 of its limit | `scripts/current_density.sh` on the first run's current files |
| routing layers | partition Metal1-Metal5, top up to TopMetal1, grid TopMetal2 | as specified; 0 router markers and 0 antenna violations at both levels | first sign-off runs (routing, antenna) |
| DRC, LVS | clean, no waiver | partition: LVS clean; main DRC decks clean, two extra decks unfinished; top: not reached | first sign-off runs |
| interface clock skew | within 100 ps at slow | 309 ps (partition port registers spread over 3.57 to 4.15 ns) | `scripts/interface_skew.sh` on the routed top and the partition's global-route database |

## Status

Closed: the specification and its review, the reference model, the whole RTL (frozen;
see the specification), the testbench with ten runs against the model, coverage and
mutants at both levels, both levels placed, routed and streamed, CI.

Open, each in `signoff/pending` with its figure: partition setup, hold, slew and
capacitance (closure ECO in progress), the partition's clock slew at two registers, the
scan-out port buffers at both levels, gate-level simulation (assertion fixes since the
run), the top's capacitance, LVS of the partition inside the top, DRC at both levels,
the levels check, flat timing across the hierarchy and the interface clock skew. The
dark-level subtraction ECO is not started.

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
