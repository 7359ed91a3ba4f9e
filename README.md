# marapi-tdi

marapi-tdi is the rotation and scale TDI compensator of a reticle inspection sensor ASIC.
It takes four stage rows per line as 12-bit pixels on eight lanes of 128 columns,
resamples every sample cross-scan with a 4-tap, 32-phase kernel by the drift that the
stage interferometer measures, adds it into a per-column line slot, and sends finished
lines to the framer, two 16-bit sums a beat. It is built in IHP SG13G2 at 118 MHz as one
top level, `marapi_tdi`, around four copies of the hardened partition `tdi_partition`,
each with five SRAM macros (twenty in the block) and three resampler lanes. Release 1.1 is
a derivative with two lanes, `marapi_tdi_lanes2` around `tdi_partition_lanes2`, on an
outline of its own and with the dark-level subtraction in its RTL.

![Routed top: four partitions with their SRAM columns, and the top logic strip along the south edge](runs/marapi_tdi.png)

## Targets and results

Release 1.0 is commit 098faa7. Its figures are those of the frozen design, from the build
of commit 2d04337 and the runs named in the run column, and one `make signoff` from a
clean clone of 098faa7 gave them again (runs/19). The figures of the dark-level ECO and
the causes behind each figure are in the marapi-tdi Release Notes in `doc/`. Release 1.1
is commit cb6426e. Its column gives the figures of the build recorded in runs/23, and one
`make signoff-lanes2` from a clean clone of cb6426e gave each of them again (runs/24).

| target | specification | release 1.0 (098faa7) | run | release 1.1 (cb6426e), two lanes |
|---|---|---|---|---|
| core clock, partition | 8.474 ns, 5% OCV, slow, typical and fast | setup +0.090 ns, hold +0.019 ns (fast), both modes | partition sign-offs 6 and 7, release run (runs/13) | setup +0.078 ns, hold +0.056 ns (fast), both modes (partition sign-off, runs/23) |
| core clock, top | same | setup +0.327 ns (`rst_n` into the partitions), hold +0.079 ns (fast), both modes | top sign-off 8 (runs/13) | setup +0.701 ns, hold +0.045 ns (fast), both modes (top sign-off, runs/23) |
| flat timing | one set of budgets for all four instances | setup +0.090 ns, hold +0.026 ns, through every instance's pins at least +0.237 ns and +0.105 ns | `scripts/flat_timing.sh` (runs/13) | setup +0.078 ns, hold +0.056 ns, through every instance's pins at least +0.447 ns (`rst_n` recovery, slow) and +0.217 ns (runs/23) |
| line period | at most 576 cycles at full drift | 576 cycles | bench workload run | 576 cycles (partition sign-off, runs/23) |
| output latency | at most 20 cycles | 17 cycles, 19 with lines back to back | bench workload and back_to_back runs | 16 cycles (partition sign-off, runs/23) |
| partition cells | at most 32,000 | 25,687 at synthesis, 30,610 final | partition sign-off 7 (size), runs/11 | 20,455 at synthesis, 24,120 final, against 26,148 at synthesis with the ECO in release 1.0: 5,693 fewer (21.8%) (partition sign-off, runs/23) |
| top cells | at most 28,000 | 5,936 at synthesis, 8,430 final | top synthesis (flow), runs/11 | 5,936 at synthesis, 8,856 final (top sign-off, runs/23) |
| block cells | about 78,000 planned | 130,870 final | runs/11 | 105,336 final (runs/23) |
| outline | about 2.5:1, long side south | die 4,790.40 x 1,901.34 um (2.52:1), partition 1,150.08 x 1,630.44 um | floorplan, sign-offs 7 and 8 (goals) | die 4,590.72 x 1,867.32 um (2.46:1), 5.9% less area than release 1.0; partition 1,100.16 x 1,596.42 um, 6.3% less, 53.2% at placement (runs/20, runs/23) |
| channels | at most 50 um | 40.32 um | floorplan | 40.32 um (floorplan) |
| static IR drop | 2.0% partition, 1.0% top | 0.107%, 0.047% | sign-offs 7 and 8 (ir) | 0.138%, 0.048% (sign-offs, runs/23) |
| DC current density | kit limits | worst Metal1 at 0.27 (partition) and 0.166 (top) of its limit | `scripts/current_density.sh` (runs/06, runs/07) | worst Metal1 at 0.334 (partition) and 0.161 (top) of its limit (runs/23) |
| routing | Metal1 to Metal5 in the partition, up to TopMetal1 at the top | 0 router markers, 0 antenna violations | sign-offs 7 and 8 | partition 0 router markers, 0 antenna violations; top 0 router markers, antenna item passed (sign-offs, runs/23) |
| DRC, LVS | clean, no waiver | partition clean, top LVS clean with the latch-up deck stopped at its time-out, 0 markers in tiles | sign-offs 7 and 8 (runs/13), `scripts/latchup_tiled.sh` (runs/08) | partition clean; top LVS clean, DRC stopped at the latch-up deck's time-out as in release 1.0 (a `tool:` row), 0 markers in every other deck and in tiles (sign-offs, `scripts/latchup_tiled.sh`, runs/23) |
| interface clock skew | within 100 ps at slow | 392 ps | `scripts/interface_skew.sh` (runs/13) | 219 ps after the routed balancing pass, a listed miss (runs/23) |
| clock insertion delay, slow | (recorded) | 3.35 to 4.31 ns at the block's registers | `make views` (runs/12) | 1.77 to 3.17 ns at the block's registers (`make lanes2-views`, runs/23) |
| power at the workload | (recorded) | 43.47 mW per partition, top 191.6 mW | partition sign-off 7, top sign-off 6 (runs/09) | 40.09 mW per partition, 4.38 mW (9.9%) less than 44.475 mW with the ECO in release 1.0; block 178.87 mW, 16.77 mW (8.6%) less than 195.64 mW with the ECO (sign-offs, runs/23) |

## Status

Release 1.0, commit 098faa7, holds the frozen design and the dark-level ECO on its
partition. Both partitions, frozen and with the ECO, give `SIGNOFF PASS`. Neither top is
signed off. Each top gives `SIGNOFF OPEN` on its DRC item, a `tool:` row in
`signoff/pending`, because the sign-off command's latch-up deck stops at its time-out (the
tiled check stands in and finds 0 markers). The interface clock skew, 392 ps (391 ps with
the ECO) against 100 ps, is a design miss listed in `signoff/pending`.

Release 1.1, commit cb6426e, is the two-lane derivative. Its plan is the section Two-lane
derivative of the marapi-tdi Specification, and its review findings D1 to D5 are in the
marapi-tdi Design Review. One `make -j3 signoff-lanes2` from a clean clone of cb6426e,
where the sign-off command compares the locked limits, built and judged both levels in
4 h 6 min (runs/24). Its partition gives `SIGNOFF PASS` (30 passed, and also in a
`--release` run). Its top is not signed off: it gives `SIGNOFF OPEN` with 30 passed, open
only on the DRC item, whose latch-up deck stops at its time-out, release 1.0's cause, in
the `tool:` row `marapi_tdi_lanes2:drc` (the tiled check stands in and finds 0 markers).
Flat timing passes in both modes at the slow and fast corners, with `rst_n` recovery met
into all four instances by at least 0.447 ns. The interface clock skew, 219 ps after the
routed balancing pass, is a listed miss with its cause in runs/23, and the target ends
`signoff-lanes2: failed: lanes2-interface-skew` on it alone. The dark_level run reads its
case files from `tests/cases` at the root, where `make lanes2-cases` copies them from the
patched copy. Release 1.0 is unchanged by this work (`make release-unchanged`, runs/21 and
runs/24).

## Releases

- **1.1, commit cb6426e.** The two-lane derivative, `marapi_tdi_lanes2` around four
  copies of `tdi_partition_lanes2`, with the dark-level subtraction in its RTL. Against
  release 1.0 with its dark-level ECO it has 5,693 fewer partition cells at synthesis, 5.9%
  less die area and 16.77 mW (8.6%) less power at the workload. The partition is signed
  off; the top is `SIGNOFF OPEN` on its DRC `tool:` row alone; the interface clock skew,
  219 ps, is a listed miss (runs/24). Release Notes, section Release 1.1.
- **1.0, commit 098faa7.** The three-lane block with the dark-level ECO on its partition.
  Both partitions are signed off; both tops are `SIGNOFF OPEN` on their DRC `tool:` rows;
  the interface clock skew, 392 ps, is a listed miss (runs/19). Release Notes, section
  Release 1.0.

## Commands

You need the installed EDA tools (Yosys, OpenROAD and ORFS, OpenSTA, Verilator, Icarus
Verilog, KLayout), the IHP SG13G2 kit, Python 3 and the sign-off command `signoff`, which
the project needs for its sign-off. Only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs on every landing, about 20 minutes |
| `make signoff` | release 1.0 from a clean checkout to GDS, with the dark-level ECO, sign-off at both levels, views and own checks (5 h 59 min with `-j3`, runs/19) |
| `make signoff-lanes2` | release 1.1, the two-lane derivative, from a clean checkout to GDS, with sign-off at both levels, views and own checks, apart from `make signoff` (4 h 6 min with `-j3`, runs/24) |
| `make function` | lock, design, bench, coverage and mutants at both levels |
| `make views` | the hand-off views of release 1.0's frozen design (Integration Notes) |

Every other command, the folders and the build folder are described in marapi-tdi Usage
in `doc/`.
