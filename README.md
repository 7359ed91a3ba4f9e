# marapi-tdi

marapi-tdi is the rotation and scale TDI compensator of a reticle inspection sensor ASIC.
It takes four stage rows per line as 12-bit pixels on eight lanes of 128 columns,
resamples every sample cross-scan with a 4-tap, 32-phase kernel by the drift that the
stage interferometer measures, adds it into a per-column line slot, and sends finished
lines to the framer, two 16-bit sums a beat. It is built in IHP SG13G2 at 118 MHz as one
top level, `marapi_tdi`, around four copies of the hardened partition `tdi_partition`,
each with five SRAM macros (twenty in the block) and three resampler lanes.

![Routed top: four partitions with their SRAM columns, and the top logic strip along the south edge](runs/marapi_tdi.png)

**Sign-off state.** The partition signs off (`SIGNOFF PASS`, 28 checks, runs/07). The
top has been through a whole run to a verdict (sign-off 6, runs/09): `SIGNOFF FAIL`, with
29 checks passed. The failure is one pending row, `marapi_tdi:record`, that had nothing
left under it, since the run wrote the top's figures; the row is now removed. The DRC
item is open: the kit's deck of the abutted-tie latch-up rules (LU.c, LU.c1), which
sign-off runs flat on one core, stopped at the command's 180-minute time-out, while LVS
and the other eight decks passed. That item stands in `signoff/pending` as a limit of the
sign-off command. `scripts/latchup_tiled.sh` runs the same two rules of the kit's deck in
tiles and finds no marker at either level. The open items of both levels are in
`signoff/pending` and below.

## Targets and results

Figures are from the runs recorded in `runs/` (named in the last column). "Flow" figures
come from OpenROAD's own extraction, the others from `signoff run`, the bench or the
project's scripts.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 8.474 ns, 250 ps setup / 50 ps hold uncertainty, 5% OCV, slow, typical and fast corners | setup +0.090 ns, hold +0.019 ns (fast corner), both modes | partition sign-offs 4 and 5 (runs/07, runs/10) |
| core clock, top | same | setup +0.327 ns (rst_n into the partitions), hold +0.079 ns (fast corner), both modes; the +1.292 ns quoted before was the recovery slack | top sign-off 6 (runs/09) |
| flat timing | met across the hierarchy | setup +0.090 ns, hold +0.026 ns, both inside the partitions; both modes, slow and fast; the same on the rebuilt design, whose boundary nets keep their wire (runs/10) | `scripts/flat_timing.sh` (runs/07, runs/10) |
| line period | at most 576 cycles at full drift | 576 cycles | bench workload run (`FIGURE line_cycles`) |
| output latency | at most 20 cycles | 17 cycles (16 with two lanes); 19 with lines back to back | bench workload run, `make lanes2`; bench back_to_back run |
| partition cells | at most 32,000 | 25,687 at the flow's synthesis (23,493 besides buffers and ties) | partition sign-off 4 (size) |
| top cells | at most 28,000 | 5,936 besides the four partitions | top synthesis (flow) |
| partition utilization | 53% | 53.4% placed, 56.4% routed | flow; partition sign-off 4 (placement) |
| outline | about 2.5:1, long side south | die 4,790.40 x 1,901.34 um (2.52:1); partition 1,150.08 x 1,630.44 um | floorplan |
| channels between partitions | at most 50 um | 40.32 um | floorplan |
| static IR drop | 2.0% partition, 1.0% top | partition 0.107%; top 0.047% | partition sign-off 4, top sign-off 6 (ir) |
| DC current density | kit limits | partition: worst Metal1 at 0.27 of its limit; top: worst Metal1 at 0.166 | `scripts/current_density.sh` (runs/06, runs/07) |
| routing | partition Metal1-Metal5, top up to TopMetal1, grids on TopMetal1/TopMetal2 | as specified; 0 router markers, 0 antenna violations at both levels | sign-off 4 of each level (routing, antenna) |
| DRC, LVS | clean, no waiver | partition: clean (main decks; the extra decks are left out above 10,000 cells); top: LVS clean; main decks and five of the six extra decks 0 markers, the deck of LU.c and LU.c1 stopped at the 180-minute time-out (unfinished after 5.3 h in sign-off 5); those two rules in tiles: 0 markers at both levels | partition sign-off 4 (runs/07); top sign-offs 5 and 6 (runs/08, runs/09); `scripts/latchup_tiled.sh` (runs/08) |
| interface clock skew | within 100 ps at slow | 392 ps: partition clock pins 203 ps apart, port registers 312 ps inside each partition, top interface registers 290 ps. Balancing trial (not in the build): the partition's port registers from 327 to 100 ps on its own extraction; both levels together 404 and 423 ps flat in two trials, see runs/09 | `scripts/interface_skew.sh` (runs/07, runs/08); `make interface-balance-trial` (runs/09) |
| power | (recorded) | 43.47 mW per partition at the workload; top 191.6 mW (macros, the partitions among them, 173.9 mW) | partition sign-off 4, top sign-off 6 (power) |

## Status

Closed: the specification and its review, the reference model, the whole RTL (frozen at
350b753; see the specification), the testbench with ten runs against the model, coverage
and mutants at both levels, both levels placed, routed, streamed and through their
closure ECOs, the partition's sign-off, flat timing, current density and scan shift at
both levels, the hand-off views (`make views`), and CI.

Open, each in `signoff/pending` with its figure:
- The interface clock skew, 392 ps against 100 ps. A balancing ECO on the routed databases
  (`make interface-balance-trial`, not in the build; runs/09) brings the partition's port
  registers from 327 to 100 ps. Both levels together still measured 404 and 423 ps. The
  partition's clock latency as the top's ECO counts it (the partition timed alone) and as
  the flat analysis counts it differed by about 270 ps in that trial; the cause is not
  found (runs/10).
- The top's DRC deck of the latch-up rules LU.c and LU.c1. The sign-off command runs it
  flat; it stopped at the 180-minute time-out in sign-off 6. The tiled check stands in.

runs/09 reported that the flat scripts (`read_spef -path` for each partition) lose the
wire of nets that cross the boundary. Measured again on the rebuilt design (runs/10), they
do not: the net into a partition's first clock buffer has its 158/174 ps, and one stitched
extraction with each boundary net as a single network gave the same arrivals.

The surviving mutants are listed in `doc/verification.rst`. The dark-level subtraction
ECO is not started.

## Using the repository

You need the installed EDA tools of the build machine (Yosys with read_slang, OpenROAD and
ORFS in `$FLOW_HOME`, OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3, and the sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs on every landing: case files against the model, lock, design, bench, coverage and mutants at both levels, the two-lane setting, the four-state simulation, the partition through placement with its checks and the floorplan check, the scan shift through the placed partition's chains, the latch-up check's failing case, and `signoff run --early` at both levels (20 to 25 minutes on 4 cores) |
| `make signoff` | every level from a clean checkout to GDS with both closure ECOs, `signoff run` at both levels, the hand-off views and every own check, the tiled latch-up check at both levels among them (hours; the top's DRC with the kit's extra decks takes the longest) |
| `make function` | lock, design, bench, coverage and mutants at both levels |
| `make lanes2` | a bench run of the two-lane setting |
| `make fourstate`, `make scan-shift`, `make latchup-case` | own checks with their failing cases (the last is the tiled latch-up check's) |
| `make partition-balance-trial` | the clock balancing trial of runs/08, in flow variants of its own; not part of the build |
| `make interface-balance-trial` | the balancing ECO of runs/09 on copies of both routed levels (`BALANCE_TRIAL_DIR`, default `build/balance_trial`), ending with the interface skew; not part of the build (hours) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make partition-eco`, `make top-eco`, `make views` | flow stages, the closure ECOs and the hand-off views |

`build/` holds every result; point it at a scratch folder (`ln -s /scratch/marapi build`)
before the first run.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | the testbenches, the reference model and the generated case files |
| `constraints/` | one SDC per level for the func and shift modes |
| `flow/` | the flow's Tcl library, per-level settings and the top's pin order |
| `signoff/` | the sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks and the clock balancing trials |
| `doc/` | the specification, the interface specification, the design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
