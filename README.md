# marapi-tdi

marapi-tdi is the rotation and scale TDI compensator of a reticle inspection sensor ASIC.
It takes four stage rows per line as 12-bit pixels on eight lanes of 128 columns,
resamples every sample cross-scan with a 4-tap, 32-phase kernel by the drift that the
stage interferometer measures, adds it into a per-column line slot, and sends finished
lines to the framer, two 16-bit sums a beat. It is built in IHP SG13G2 at 118 MHz as one
top level, `marapi_tdi`, around four copies of the hardened partition `tdi_partition`,
each with five SRAM macros (twenty in the block) and three resampler lanes. The two-lane
derivative, `marapi_tdi_lanes2` around `tdi_partition_lanes2`, has an outline of its own
and the dark-level subtraction in its RTL.

![Routed top: four partitions with their SRAM columns, and the top logic strip along the south edge](runs/marapi_tdi.png)

## Targets and results

Release 1.0.1 (three lanes) and release 1.1.1 (two lanes) are commit 07876c4. They mend
two faults of the top level's RTL that releases 1.0 and 1.1 share: a cut line could free
the slot of an output that had not left, and a metrology reset alone could commit a
corrupted packet. Only the tops change. Release 1.0.1's top also balances its interface
clocks on the routed database, ahead of its last closure round. The figures below come
from one `make signoff signoff-lanes2` run in a clean clone of 07876c4 (runs/26), on the
builds of runs/25 and of the balancing ECO, whose stage hashes that run found equal. The
dark-level ECO's figures and the causes behind each figure are in the marapi-tdi Release
Notes in `doc/`.

| target | specification | release 1.0.1, three lanes | release 1.1.1, two lanes |
|---|---|---|---|
| core clock, partition | 8.474 ns, 5% OCV, slow, typical and fast | setup +0.090 ns, hold +0.019 ns (fast), both modes | setup +0.078 ns, hold +0.056 ns (fast), both modes |
| core clock, top | same | setup +0.244 ns, hold +0.053 ns (fast), both modes | setup +0.630 ns, hold +0.039 ns (fast), both modes |
| flat timing | one set of budgets for all four instances | setup +0.090 ns, hold +0.022 ns; through every instance's pins at least +0.121 ns (`rst_n` recovery, slow) and +0.158 ns | setup +0.078 ns, hold +0.056 ns; through every instance's pins at least +0.426 ns (`rst_n` recovery, slow) and +0.210 ns |
| line period | at most 576 cycles at full drift | 576 cycles | 576 cycles |
| output latency | at most 20 cycles | 17 cycles in the workload run, 19 with lines back to back (back_to_back run, marapi-tdi Verification) | 16 cycles in the workload run |
| partition cells | at most 32,000 | 25,687 at synthesis, 30,610 final | 20,455 at synthesis, 24,120 final |
| top cells | at most 28,000 | 5,956 at synthesis, 8,702 final | 5,956 at synthesis, 8,759 final |
| block cells | about 78,000 planned | 131,142 final | 105,239 final |
| outline | about 2.5:1, long side south | die 4,790.40 x 1,901.34 um (2.52:1), partition 1,150.08 x 1,630.44 um | die 4,590.72 x 1,867.32 um (2.46:1), partition 1,100.16 x 1,596.42 um, 53.2% at placement |
| channels | at most 50 um | 40.32 um | 40.32 um |
| static IR drop | 2.0% partition, 1.0% top | 0.107%, 0.053% | 0.138%, 0.046% |
| DC current density | kit limits | worst Metal1 at 0.266 (partition) and 0.161 (top) of its limit | worst Metal1 at 0.334 (partition) and 0.178 (top) of its limit |
| routing | Metal1 to Metal5 in the partition, up to TopMetal1 at the top | partition 0 router markers, 0 antenna violations; top 0 router markers, antenna item passed | partition 0 router markers, 0 antenna violations; top 0 router markers, antenna item passed |
| DRC, LVS | clean, no waiver | partition clean; top LVS clean, DRC stopped at the latch-up deck's time-out (a `tool:` row), 0 markers in every other deck and in tiles | partition clean; top LVS clean, DRC stopped at the latch-up deck's time-out (a `tool:` row), 0 markers in every other deck and in tiles |
| interface clock skew | within 100 ps at slow | 206 ps after the routed balancing pass (305 ps with the dark-level ECO), a listed miss | 202 ps after the routed balancing pass, a listed miss |
| clock insertion delay, slow | (recorded) | 3.36 to 4.31 ns at the block's registers | 1.77 to 3.18 ns at the block's registers |
| power at the workload | (recorded) | 43.46 mW per partition, block 192.41 mW; with the dark-level ECO 44.47 mW per partition, block 196.43 mW | 40.08 mW per partition, block 178.86 mW |

Each figure is from the sign-off run of its level, from `scripts/flat_timing.sh`,
`scripts/current_density.sh` and `scripts/interface_skew.sh` on those runs, from the
views (`make views`, `make lanes2-views`) or from `make cell-count`, all in runs/26. The
line period and latency are the bench's figures in the sign-off runs.

## Status

Neither release is signed off at the top. One `make signoff signoff-lanes2` run of commit
07876c4 judged every level (runs/26); a second invocation ran the dark-level ECO's views,
flat timing and skew steps, which the first did not start after the derivative's skew step
failed. Every partition gives `SIGNOFF PASS` with 30 items
passed: the frozen partition, the partition with the dark-level ECO and the two-lane
partition. Each top, `marapi_tdi`, `marapi_tdi_eco` and `marapi_tdi_lanes2`, gives
`SIGNOFF OPEN` with 30 items passed, its record item among them, and its DRC item open on
its `tool:` row in `signoff/pending`: the sign-off command counts only the top's own cells
against its 10,000-cell bar, runs the kit's extra rules on the whole layout, and their
latch-up deck, flat on one core, stops at its 180-minute time-out. Every other deck ends
with 0 markers, and `scripts/latchup_tiled.sh` finds 0 markers in tiles at both levels of
both releases. It stands in and is not sign-off. The interface clock skew misses its 100 ps
target, 206 ps (305 ps with the dark-level ECO) and 202 ps, so the skew steps fail and
both targets end `failed` on them alone; the miss is listed in `signoff/pending` with its
cause. Flat timing passes in both modes at the slow and fast corners for both releases.
Commit e8d3330 adds a twelfth testbench run, late_stall, and a planted fault that it
catches (marapi-tdi Verification, section Planted fault); it changes no RTL and no stage
input of either release (runs/28). `make release-unchanged` shows that later commits leave
release 1.0.1's build as it is, against e8d3330, whose stage hashes equal those of the
release's build commit 208abfa.

## Releases

- **1.0.1 and 1.1.1, commit 07876c4.** The mends of the top level's line control (a cut
  line clears only the slots of kept outputs) and metrology receiver (the read side is
  reset just after a clk edge), with a test in the backpressure_long run, both tops laid
  out again (runs/25), release 1.0.1's top with its interface clocks balanced on the
  routed database, and every level judged by one sign-off run (runs/26). Release Notes,
  section Releases 1.0.1 and 1.1.1. Commit 58eb17b held the same mends without the
  balancing.
- **1.1, commit cb6426e.** The two-lane derivative, `marapi_tdi_lanes2` around four
  copies of `tdi_partition_lanes2`, with the dark-level subtraction in its RTL. Against
  release 1.0 with its dark-level ECO it has 5,693 fewer partition cells at synthesis, 5.9%
  less die area and 16.77 mW (8.6%) less power at the workload (runs/24). Release Notes,
  section Release 1.1.
- **1.0, commit 098faa7.** The three-lane block with the dark-level ECO on its partition
  (runs/19). Release Notes, section Release 1.0.

## Commands

You need the installed EDA tools (Yosys, OpenROAD and ORFS, OpenSTA, Verilator, Icarus
Verilog, KLayout), the IHP SG13G2 kit, Python 3 and the sign-off command `signoff`, which
the project needs for its sign-off. Only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs on every landing, about 20 minutes |
| `make signoff` | the three-lane release from a clean checkout to GDS, with the dark-level ECO, sign-off at both levels, views and own checks (5 h 59 min with `-j3`, runs/19) |
| `make signoff-lanes2` | the two-lane derivative from a clean checkout to GDS, with sign-off at both levels, views and own checks, apart from `make signoff` (4 h 6 min with `-j3`, runs/24) |
| `make function` | lock, design, bench, coverage, mutants and the planted faults at both levels |
| `make views` | the hand-off views of the three-lane frozen design (Integration Notes) |

Every other command, the folders and the build folder are described in marapi-tdi Usage
in `doc/`.
