Dark-level ECO: port registers at their pins, the top on one abstract, make signoff in steps
===========================================================================================

This round mended the two misses of the ECO that runs/17 left open: flat timing (-0.301 ns on
the new cfg_data port registers' recovery from rst_n) and the top's ``macros`` check (two
tdi_partition masters in one database). The ECO then ran from its make rule on the frozen
build of this machine, with the scripts of commit 12882d3: the partition on 8 threads
(``make partition-dark-eco``, 13:29 to 14:37), the top on 4 (``make top-dark-eco``).

Cause of the flat-timing miss
-----------------------------

The worst flat path ran from rst_n through the partition's input buffer, the frozen hold
cell on the reset (0.887 ns), four frozen sg13g2_buf_1 and buf_8 repair buffers at the south
edge and six new buffers up to y = 835 um, where the eight new port registers
cfg_data_q[11:4] sat, 800 um from their pins. ``eco/dark_level.tcl`` places the port
registers and their input buffers at their pins and marks them so, but its averaging loop
then moved every new cell, the marked ones too, to the mean of its neighbours. The
registers followed their loads into the channel and the input buffers stopped halfway, at
y = 340 um. The reset of each new register is taken from the nearest frozen register on
the same reset, which the script chose while the registers still sat at the pins (the
frozen cfg_data_q[3:0]); the repair round then buffered 800 um of reset wire to reach them.

The loop now leaves the marked cells where they are. After legalization the eight registers
stand at y = 11 to 34 um beside cfg_data_q[3:0] and their pins, and the input buffers at
y = 15 to 23 um (largest legalization shift of the change 54.3 um, against 165.9 um before).

The partition's ECO
-------------------

Timing of each stage on its own extraction (``eco_extract.tcl``), slow setup and fast hold:

.. code-block:: text

   route (change placed, routed, antenna diodes)   setup -0.662 ns  hold -0.021 ns  slew 20  cap 2
   repair round, routed                            setup -0.360 ns  hold +0.041 ns  slew 9   cap 0
   sizing round (87 series buffers removed,        setup +0.095 ns  hold +0.046 ns  slew 0   cap 0
     3 drivers and the change's paths sized),
     routed, antenna diodes, filled

``eco/dark_level_report.tcl``: 1,921 cells added, 333 removed, 14 resized, 8 moved (0.48 to
7.68 um), 670 nets rerouted and 1,912 new nets routed; the list of added cells is
``runs/eco_dark_level_instances.txt``. The [frozen] exception list was written again with
``scripts/eco_frozen_except.py`` (337 names); the goals stand (moved at most 12, removed at
most 333, added at most 2,200).

``signoff run signoff/tdi_partition_eco.toml -j 8 --record`` (from a copy of the patched
copy's root):

.. code-block:: text

   SIGNOFF PASS tdi_partition_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: synth_cells=26148 cell_area_um2=4.643e+05 wire_length_um=1.8386e+06 power_mw=44.475
            setup_slack_ns=0.095373 hold_slack_ns=0.045893 timed_endpoints=16160

``--release`` gave ``SIGNOFF PASS tdi_partition_eco: 30 passed`` with the same figures.
Mutants: 29 of 30 and 17 of 20, the survivors of runs/17 (17; 90, 104, 108), whose answers
stand in the verification plan. The scan shift through the ECO'd partition
(``scripts/scan_shift.sh`` with ``PARTITION_DB`` set) passes: chains of 648, 648, 648 and
649 flops, each shifting 201 bits.

The top on the ECO's abstract
-----------------------------

The frozen top's routed database holds the frozen abstract as a library of its own, and
reading the ECO's abstract beside it left two masters named tdi_partition; the check found
the frozen one by name. ``eco/dark_top_rebase.tcl`` now writes the frozen top's database
as DEF in one session and, in a second, reads the technology, the cell library and the ECO
partition's abstract alone, then that DEF (278,017 instances with fill, 8,055 nets, one
tdi_partition master). ``eco/dark_top.tcl`` checks that one master, then times the top:

.. code-block:: text

   dark_top_frozen slow setup 0.385 ns  hold 0.286 ns   fast setup 2.582 ns  hold 0.079 ns
                   slew 0  capacitance 0

With the new port registers' input buffers at the pins, the top's cfg_data drivers no longer
miss their capacitance limit, so the sizing round has nothing to do and the top is the frozen
top with the ECO's abstract: 0 cells added, removed, resized or moved at the top.
``make eco-top-abstract`` wrote the top's ECO views, and ``make eco-views`` collected 48
files with their manifest in ``build/views/eco``.

The top's sign-off on the ECO
-----------------------------

``signoff run signoff/marapi_tdi_eco.toml -j 8 --record`` (from the same copy, 15:18 to
18:35):

.. code-block:: text

   PASS  size, design, structure, equiv, crossings, bench, antenna, placement, parasitics,
         grid, electrical, slack, gatesim, corners, frozen, exceptions, constrained, clocks,
         macros, sdc, power, coverage, routing, rtl, ir, mutants, lvs, levels, goals
   ERROR drc  2 of 3 items passed, 11683 s
         error run: klayout had not finished after 180 minutes (patience = 3 triples every
         time-out); see .../drc/extra4.log
         note: decks.extra_rules = false holds only over 10,000 cells, and this design has
         8,434: the extra rules were run
   figures: setup_slack_ns=0.33608 hold_slack_ns=0.078577 power_mw=195.64
            cell_area_um2=1.6327e+05 timed_endpoints=8800
   SIGNOFF FAIL marapi_tdi_eco (not signed off): 29 passed; failed: drc; not applicable:
            lock, rebuilt, faults, record

``macros`` passes on the rebuilt database (7 of 7 items). The only item that did not pass is
DRC, for the reason of the frozen top's ``tool:`` row: the front-end and back-end main
decks, the wells check and extra decks 0, 1, 2, 3 and 5 ended with 0 markers, and the latch-up
deck (extra deck 4) stopped at the time-out. The obstructions of the ECO's abstract, 0.96 um
nearer the west edge, are thus checked against the top's wires by the main decks. The run
gave FAIL, not OPEN, because ``signoff/pending`` had no row for this level's DRC; the row
``marapi_tdi_eco:drc`` was added after the run, with the frozen row's reason, and the top's
sign-off on the ECO has not been run again with it. ``scripts/latchup_tiled.sh``, the
same two latch-up rules of the kit's deck in 400 um tiles, run on the ECO top's GDS and on
the ECO'd partition's (from a scratch folder whose ``build/LEVEL/6_final.gds`` names the
ECO's GDS), found 0 markers on each: LATCHUP PASS. That script is not sign-off. Mutants: 28 of 30 and 14 of 20, the
survivors of the frozen top plus ``row_writer.sv:122`` of the patched file, answered in the
verification plan.

Flat timing and interface skew on the ECO
-----------------------------------------

``scripts/flat_timing.sh`` with ``FLAT_TOP=marapi_tdi_eco FLAT_PARTITION=tdi_partition_eco``,
on both ECO sign-off runs' extractions:

.. code-block:: text

   func slow: setup +0.095 ns, hold +0.219 ns     shift slow: setup +6.141 ns, hold +0.219 ns
   func fast: setup +2.688 ns, hold +0.046 ns     shift fast: setup +7.620 ns, hold +0.046 ns
   FLAT PASS

The worst recovery paths from rst_n are now frozen registers' (drift_slope_q[10] and
drift_step_q of u_partition_0, +0.193 ns); the new port registers are not among the three
worst of that group, so their recovery slack is at least +0.193 ns.

``scripts/interface_skew.sh`` on the ECO: 391 ps at u_partition_1/res_data[14] (top 3,966 to
3,974 ps, partition 4,357 ps), SKEW FAIL against 100 ps, as in the frozen design (392 ps).

make signoff in steps
---------------------

Run one after another, the steps of ``make signoff`` take about eleven hours, two of them
the top's sign-offs at about three hours each, so the target could not end within a
session. Each step is now a target of its own with its log and status in
``build/signoff/steps``; a step waits only for the steps whose results it reads and runs
only if they passed, and each step's make runs one job at a time, since the flow's rules
raced under ``-j`` (the first try in a clean clone failed in synthesis, reading
``1_2_yosys.v`` before it was written). ``make -j4 signoff`` then runs the frozen top's
sign-off beside the dark-level ECO.

The frozen design's steps in a clean clone
------------------------------------------

A clean clone of fbb8265 with an empty build folder ran the frozen design's steps of
``make signoff`` with ``make -j3 JOBS=4 FLOW_THREADS=4`` (every step but the ECO's), on a
machine shared with the ECO's runs:

.. code-block:: text

   partition-flow      13:51 to 15:21  passed  (synthesis through the closure ECO, views)
   partition-signoff   15:21 to 15:43  passed  SIGNOFF PASS tdi_partition: 29 passed
                       setup_slack_ns=0.089564 hold_slack_ns=0.018841 power_mw=43.47
   top-flow            15:21 to 15:53  passed  closure ECO: setup +0.375 ns, hold +0.079 ns
   partition-current   passed          CURRENT PASS
   partition-latchup   passed          LATCHUP PASS, 0 markers
   top-scan-shift      passed          SCANSHIFT PASS
   top-latchup         passed          LATCHUP PASS, 0 markers
   fourstate           passed
   top-signoff         15:53 to 19:09  passed  SIGNOFF OPEN marapi_tdi: 29 passed; open: drc
                       setup_slack_ns=0.32691 power_mw=191.63 (the figures of sign-off 8)
   top-current         passed
   views, flat-timing, interface-skew   started 19:09 and 19:10; not ended when this
                       record was written, and ended by the session's stop

A step's status follows its command's exit status, and ``signoff run`` ends with status 0
on SIGNOFF OPEN, so the top's OPEN sign-off counts as a passed step; the verdict stands in
the step's log. The partition's figures are those of runs/10 and runs/13 to the last digit, and the top's
closure ECO reports the figures of runs/10, so the frozen design is rebuilt from the
committed files.

Release run of the frozen top
-----------------------------

``signoff run signoff/marapi_tdi.toml -j 4 --release`` on this machine's frozen build
(15:52 to 19:05):

.. code-block:: text

   ERROR drc  2 of 3 items passed, 11720 s
         error run: klayout had not finished after 180 minutes; see .../drc/extra4.log
         [open: tool: ...]
   figures: setup_slack_ns=0.32691 power_mw=191.63 synth_cells=5936
   SIGNOFF FAIL marapi_tdi (not signed off): 30 passed; failed: drc; not applicable:
            frozen, rebuilt, faults

A release run lets nothing stand open, so the DRC item that the frozen top's ``tool:`` row
holds open in a working run fails here; every other check passes, with the figures of
sign-off 8. This is the frozen top's DRC tried again, as the row asks: the command is still
version 1.6d and its latch-up deck again stopped at the time-out.

CI
--

``.ci/run`` on a clean worktree of 74779ab (empty HOME, 4 threads, machine shared with three
sign-off runs) passed in 25 min 15 s.
