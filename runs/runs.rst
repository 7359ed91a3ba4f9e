Runs
====

One row per run that reached a stage worth recording. WNS, TNS and hold are at the slow
corner (hold: worst over the corners timed), in ns. "Flow" figures use OpenROAD's own
parasitics (placement estimates before global routing, the flow's single extraction after
routing); "sign-off" figures use ``signoff run``, which extracts each corner. Records of
the runs that decided something are in the numbered files beside this one.

.. list-table::
   :header-rows: 1

   * - run
     - level (commit)
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - partition (f1a2207)
     - synthesis, both lane settings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,856 cells (2 lanes), 17,028 (3 lanes)
     - 01
   * - placement 1
     - partition (228bbbe)
     - placed, flow
     - -0.70
     - -28.4
     - not repaired
     - n/a
     - n/a
     - 49.1% utilization
     - 02
   * - placement 1
     - top (228bbbe)
     - placed, repair stopped (RSZ-0060)
     - -2.92
     - -51.65
     - -4.48
     - n/a
     - n/a
     - n/a
     - 02
   * - placement 2
     - partition (d62d887)
     - placed, flow
     - +0.06
     - 0
     - not repaired
     - n/a
     - n/a
     - 53.4% utilization
     - 04
   * - route 1
     - partition (eb1da60)
     - routed, filled, GDS, flow
     - +0.24
     - 0
     - -0.14
     - 0 (adjustments 0.3/0.3/0.15)
     - 0 router markers, 0 antenna
     - 1.022 mm2 cells, 56%
     - 04
   * - route 1
     - top (ada0ed2)
     - routed, GDS, flow, on the partition's views from its clock-tree database
     - +0.40
     - 0
     - -0.01
     - 0
     - 0 router markers, 0 antenna
     - 85% with the partitions
     - 04
   * - sign-off 1
     - partition (eb1da60 RTL, ada0ed2 flow)
     - every check but DRC's extra decks
     - -0.191
     - -1.250
     - -0.106
     - n/a
     - main decks 0, 4 of 6 extra decks 0
     - n/a
     - 03
   * - sign-off 1
     - top (same, partition views from its routed database)
     - every check up to lvs
     - met
     - 0
     - met
     - n/a
     - not reached
     - n/a
     - 03
   * - closure ECO 1
     - partition (6bad4cd)
     - routed ECO, GDS, flow with sign-off's extraction
     - -0.878
     - -8.601
     - +0.048
     - n/a
     - 0 router markers, 0 antenna
     - 1.023 mm2 cells, 56%
     - 05
   * - sign-off 2
     - partition (eb1da60 RTL, 6bad4cd flow)
     - whole run, verdict FAIL (slack, electrical, clocks open; record)
     - -0.191
     - -1.250
     - -0.106
     - n/a
     - 0 (main decks)
     - 0.435 mm2 cells
     - 06
   * - closure ECO 2
     - partition (528708d)
     - routed ECO, GDS, sign-off
     - -0.019
     - -0.019
     - +0.046
     - n/a
     - 0 router markers, 0 antenna
     - 1.023 mm2 design, 56%
     - 06
   * - sign-off 2
     - top (350b753)
     - every check but DRC's extra decks; slack met
     - met
     - 0
     - met
     - n/a
     - extra decks unfinished
     - n/a
     - 06
   * - flat timing 1
     - both levels (partition before its ECO)
     - both modes, slow and fast
     - -0.317
     - n/a
     - -0.144
     - n/a
     - n/a
     - n/a
     - 06
   * - closure ECO 3
     - partition (1df17a7)
     - ``make partition-eco`` from the routed base, GDS
     - +0.090
     - 0
     - +0.019
     - n/a
     - 0 router markers, 0 antenna
     - 0.436 mm2 cells, 56.4%
     - 07
   * - sign-off 3 and 4
     - partition (350b753 RTL, 1df17a7 flow)
     - whole runs; the second, with ``--record``, ``SIGNOFF PASS``
     - +0.090
     - 0
     - +0.019
     - n/a
     - 0 (main decks)
     - 0.436 mm2 cells
     - 07
   * - route 2 and closure ECO
     - top (5a80c33)
     - rebuilt on the partition's ECO views, two-round ECO, GDS
     - +0.375
     - 0
     - +0.079
     - 0
     - 0 router markers, 0 antenna
     - n/a
     - 07
   * - flat timing 2
     - both levels after their ECOs (5a6bd0f)
     - both modes, slow and fast, platform Liberty
     - +0.090
     - n/a
     - +0.026
     - n/a
     - n/a
     - n/a
     - 07
   * - sign-off 4
     - top (350b753 RTL, 5a6bd0f flow)
     - whole run with ``--record``; every check passed up to the last extra DRC deck (latch-up), which had not ended after 3 h
     - +1.292
     - 0
     - +0.106
     - n/a
     - 0 (main decks, 5 of 6 extra decks); LVS clean
     - n/a
     - 07
   * - sign-off 5
     - top (ef00991, the design of sign-off 4)
     - whole run with ``--record``; every check passed up to the extra DRC deck of LU.c and LU.c1, which had not ended after 5.3 h; levels and goals passed in runs of their own
     - as sign-off 4
     - as sign-off 4
     - as sign-off 4
     - n/a
     - 0 (main decks, 5 of 6 extra decks); LVS clean
     - n/a
     - 08
   * - latch-up in tiles
     - both levels (b565230)
     - LU.c and LU.c1 of the kit's deck in 400 um tiles, macros left out
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers at each level
     - n/a
     - 08
   * - balancing trial
     - partition (6c77e4e)
     - flow's tree step with the port registers balanced, to global route (variant balance_flow)
     - -0.164
     - n/a
     - -0.091
     - 0
     - n/a
     - n/a
     - 08
   * - sign-off 6
     - top (the design of sign-off 4; patience 1)
     - whole run with ``--record`` to a verdict: SIGNOFF FAIL on the stale pending row ``marapi_tdi:record`` alone; drc open (latch-up deck stopped at the 180-minute time-out); 29 checks passed, levels and goals among them
     - +0.327 (sign-off 4's +1.292 was the recovery slack)
     - 0
     - +0.079
     - n/a
     - 0 (main decks, 5 of 6 extra decks); LVS clean
     - 9.108 mm2 die, 163,274 um2 cells
     - 09
   * - balancing ECO
     - partition (trial, scripts as committed in runs/09)
     - closure ECO with the port registers balanced, two passes, on a copy; port registers 2531..2631 ps (327 ps spread before)
     - +0.062 (flow extraction)
     - 0
     - +0.019
     - 0
     - n/a
     - n/a
     - 09
   * - balancing ECO
     - both levels (trial, the "second pass" partition of runs/09)
     - top rebuilt on the balanced partition's views, its interface balanced in its ECO; interface skew 404 ps flat
     - -0.865 (flow extraction)
     - -151
     - -0.038
     - 0
     - n/a
     - n/a
     - 09
   * - balancing ECO
     - both levels (trial, scripts as committed)
     - ``make interface-balance-trial`` chain; the top's tree step given the port latency; interface skew 423 ps flat
     - -0.550 (flow extraction)
     - -1.017
     - +0.039
     - 0
     - n/a
     - n/a
     - 09
   * - rebuild, sign-off 5
     - partition (90a3bc8)
     - GDS after closure ECO; ``signoff run``: SIGNOFF PASS, the figures of sign-off 4 to the last digit
     - +0.090 (sign-off)
     - 0
     - +0.019
     - 0
     - 0
     - 436,153 um2 cells
     - 10
   * - rebuild, sign-off 7
     - top (90a3bc8)
     - GDS after closure ECO (flow: setup +0.375, hold +0.079); ``signoff run`` ended unfinished in the DRC decks, 26 checks passed, no verdict
     - +0.375 (flow extraction)
     - 0
     - +0.079
     - 0
     - n/a
     - n/a
     - 10
   * - cell count
     - both levels (rebuild of ba5c55a); partition synthesis at 2 and 3 lanes
     - synthesis, placed, clock tree and final databases counted by kind
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 30,610 cells final (19,714 and 25,687 synthesized at 2 and 3 lanes); top 8,430
     - 11
   * - hand-off views
     - both levels (rebuild with the flow inputs of f9e725a)
     - ``make views``: 37 files in ``build/views/frozen``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12
   * - clock entry (CLOCK_ENTRY=1), run C
     - both levels from the frozen placement
     - global route, flow; interface skew 270 ps (placement estimate)
     - -0.343 (top), +0.042 (partition)
     - -1.3 (top)
     - +0.080
     - n/a
     - n/a
     - top 258 clock cells added, partition 79
     - 14
   * - dark-level ECO 1
     - partition (e0be007)
     - change placed, routed, GDS; antenna repair crashed; repair round's route stopped for time
     - -4.715 (extracted; -3.037 before the repair route)
     - -302.8
     - -0.030
     - n/a
     - 0 router markers, 24 antenna nets
     - 104 flops and 792 logic cells copied, 333 removed
     - 15
   * - sign-offs 6 and 7, release run
     - partition (rebuild of 2d04337)
     - GDS after closure ECO; ``signoff run``, again with ``--record``, and ``--release``: SIGNOFF PASS each, die-area goal met
     - +0.090 (sign-off)
     - 0
     - +0.019
     - 0
     - 0
     - 436,150 um2 cells, 1.8751 mm2 die
     - 13
   * - sign-off 8
     - top (rebuild of 2d04337; patience 1)
     - whole run with ``--record``: SIGNOFF OPEN, 29 checks passed; drc open on the tool row (latch-up deck at the 180-minute time-out)
     - +0.327 (sign-off)
     - 0
     - +0.079
     - 0
     - 0 (main decks, 5 of 6 extra decks); LVS clean
     - 9.108 mm2 die
     - 13
   * - dark-level ECO, closure round
     - partition (scripts of 6f984f6; make rule to its second antenna step, the rest by hand)
     - change placed in the channel's free run, routed, antenna diodes, repair round, routed, filled and streamed; ``signoff run`` of the ECO
     - -0.449 (sign-off)
     - -12.23
     - +0.023
     - 0
     - 0 (main decks); LVS clean
     - 1,987 cells added, 333 removed, 10 resized, 6 moved
     - 16
   * - dark-level ECO, sizing round
     - partition (scripts of e1a7ce9; rule's databases to the repair round's extraction, the rest by hand; the whole rule then ran again in a build of its own and gave the same DEF and netlist)
     - 91 series buffers removed, drivers and paths sized on the extraction, routed, antenna diodes, filled and streamed; ``signoff run --record`` and ``--release`` of the ECO: SIGNOFF PASS
     - +0.092 (sign-off)
     - 0
     - +0.012
     - 0
     - 0 (main decks); LVS clean
     - 1,902 cells added, 333 removed, 20 resized, 12 moved; 464,365 um2 cells
     - 17
   * - top with the ECO'd partition
     - top (eco/dark_top.tcl after e1a7ce9)
     - ECO partition's abstract and views, five cfg_data drivers sized in place in two rounds, routed, streamed; ``signoff run --only`` all checks but drc and record: SIGNOFF FAIL, 28 passed, macros failed
     - +0.155 (sign-off)
     - 0
     - +0.060
     - 0
     - not run; LVS clean
     - 5 cells resized
     - 17
   * - dark-level ECO, port registers at their pins
     - partition (scripts of 12882d3; make rule end to end)
     - new cfg_data port registers and input buffers kept beside their pins, repair and sizing rounds, routed, antenna diodes, filled and streamed; ``signoff run --record`` and ``--release`` of the ECO: SIGNOFF PASS; flat timing on the ECO: FLAT PASS
     - +0.095 (sign-off)
     - 0
     - +0.046
     - 0
     - 0 (main decks); LVS clean
     - 1,921 cells added, 333 removed, 14 resized, 8 moved; 464,298 um2 cells
     - 18
   * - rebuild in a clean clone
     - partition and top (fbb8265)
     - the frozen design's steps of ``make signoff``; partition sign-off SIGNOFF PASS
     - +0.090 (sign-off)
     - 0
     - +0.019
     - 0
     - 0 (main decks); LVS clean
     - as runs/13
     - 18
   * - top with the ECO'd partition
     - top (scripts of 12882d3; make rule end to end)
     - frozen top built again from DEF on the ECO partition's abstract, no cell changed, streamed; ``signoff run --record``: SIGNOFF FAIL, 29 passed, drc failed on the latch-up deck's time-out (the frozen top's tool row)
     - +0.336 (sign-off)
     - 0
     - +0.079
     - 0
     - 0 (main decks, 5 of 6 extra decks); LVS clean
     - no cell changed; 195.64 mW
     - 18

   * - make signoff in a clean clone
     - partition and top, frozen and ECO (098faa7)
     - every step of ``make -j3 signoff`` from an empty build folder in 5 h 59 min; partition SIGNOFF PASS, ECO partition SIGNOFF PASS, both tops SIGNOFF OPEN (drc, the tool rows); interface skew fails at both (392 and 391 ps); ECO top ``--release``: SIGNOFF FAIL (drc)
     - +0.090 / +0.095 (partitions), +0.327 / +0.336 (tops, sign-off)
     - 0
     - +0.019 / +0.046 (partitions), +0.079 (tops)
     - 0
     - 0 (main decks); LVS clean
     - as runs/13 and runs/18
     - 19
   * - two-lane partition, closure and sign-off
     - partition (3464563)
     - tree, route, closure ECO with its last round; ``signoff run --record``: SIGNOFF PASS, 29 passed
     - +0.078 (sign-off)
     - 0
     - +0.056
     - 0
     - 0; LVS clean
     - 24,120 cells final, 55.7%; 40.09 mW
     - 23
   * - two-lane top, closure and sign-off
     - top (e7589ef)
     - tree, route, closure ECO with the routed interface balancing and its last round; ``signoff run --record``: SIGNOFF FAIL, 29 passed, drc failed on the latch-up deck's time-out (release 1.0's tool row, now listed for this level)
     - +0.701 (sign-off)
     - 0
     - +0.045
     - 0
     - 0 (main decks, 5 of 6 extra decks); LVS clean
     - 8,856 cells final; 178.87 mW
     - 23
   * - two-lane flat timing
     - both levels (e7589ef)
     - ``scripts/flat_timing.sh`` on both sign-off runs: FLAT PASS
     - +0.078
     - 0
     - +0.056
     - n/a
     - n/a
     - n/a
     - 23
   * - release 1.1, ``make -j3 signoff-lanes2``
     - both levels (cb6426e), clean clone
     - synthesis to GDS, closure ECOs, sign-off: partition SIGNOFF PASS, 30 passed; top SIGNOFF OPEN, 30 passed, open: drc (its ``tool:`` row); FLAT PASS; target failed on the interface skew step alone (219 ps); 4 h 6 min
     - +0.078 (partition), +0.701 (top)
     - 0
     - +0.056 (partition), +0.045 (top)
     - 0
     - 0 (main decks, 5 of 6 extra decks at the top); LVS clean
     - as runs/23
     - 24
   * - release 1.0.1, frozen design
     - both levels (e73aa01)
     - partition SIGNOFF PASS, 30 passed; top laid out again with the mends, SIGNOFF FAIL, 29 passed, failed: record, open: drc (its ``tool:`` row); FLAT PASS; skew 408 ps
     - +0.090 (partition), +0.259 (top)
     - 0
     - +0.019 (partition), +0.003 (top)
     - 0
     - 0 (main decks, 5 of 6 extra decks at the top); LVS clean
     - 8,492 top cells final; 190.93 mW
     - 25
   * - release 1.0.1 with the dark-level ECO
     - both levels (e73aa01)
     - partition SIGNOFF PASS, 30 passed; top on the ECO partition's views and GDS with no cell sized, SIGNOFF FAIL, 29 passed, failed: record, open: drc (its ``tool:`` row); FLAT PASS; skew 426 ps
     - +0.095 (partition), +0.268 (top)
     - 0
     - +0.046 (partition), +0.003 (top)
     - 0
     - 0 (main decks, 5 of 6 extra decks at the top); LVS clean
     - 32,198 partition cells final; 194.95 mW
     - 25
   * - release 1.1.1
     - both levels (8b3a199, e73aa01)
     - partition SIGNOFF PASS, 30 passed; top laid out again with the mends, SIGNOFF FAIL, 29 passed, failed: record, open: drc (its ``tool:`` row); FLAT PASS; skew 202 ps
     - +0.078 (partition), +0.630 (top)
     - 0
     - +0.056 (partition), +0.039 (top)
     - 0
     - 0 (main decks, 5 of 6 extra decks at the top); LVS clean
     - 8,759 top cells final; 178.86 mW
     - 25
   * - release 1.0.1, frozen design, interface balancing
     - top (c7fd967), release run at 07876c4
     - routed balancing ECO (198 + 44 cells); partition SIGNOFF PASS, 30 passed; top SIGNOFF OPEN, 30 passed, open: drc (its ``tool:`` row); FLAT PASS; skew 206 ps
     - +0.090 (partition), +0.244 (top)
     - 0
     - +0.019 (partition), +0.053 (top)
     - 0
     - 0 (main decks, 5 of 6 extra decks at the top); LVS clean
     - 8,702 top cells final; 192.41 mW
     - 26
   * - release 1.0.1 with the dark-level ECO
     - both levels (07876c4)
     - partition SIGNOFF PASS, 30 passed; top on the ECO partition's views with no cell sized, SIGNOFF OPEN, 30 passed, open: drc (its ``tool:`` row); FLAT PASS; skew 305 ps
     - +0.095 (partition), +0.253 (top)
     - 0
     - +0.046 (partition), +0.053 (top)
     - 0
     - 0 (main decks, 5 of 6 extra decks at the top); LVS clean
     - 196.43 mW
     - 26
   * - release 1.1.1
     - both levels (07876c4)
     - nothing rebuilt; partition SIGNOFF PASS, 30 passed; top SIGNOFF OPEN, 30 passed, open: drc (its ``tool:`` row); FLAT PASS; skew 202 ps
     - +0.078 (partition), +0.630 (top)
     - 0
     - +0.056 (partition), +0.039 (top)
     - 0
     - 0 (main decks, 5 of 6 extra decks at the top); LVS clean
     - 8,759 top cells final; 178.86 mW
     - 26
   * - DRC item tried again
     - three tops (runs/26 databases), at 4410b4a
     - ``signoff run --only drc`` at each top: SIGNOFF PARTIAL, open: drc (latch-up deck at the 180-minute time-out, the ``tool:`` rows)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (main decks, wells, 5 of 6 extra decks at each top)
     - n/a
     - 27
   * - twelfth testbench run
     - both released levels and the four derived ones, at e8d3330
     - function checks: late_stall passes, and fails with the planted merger fault (faults item of ``marapi_tdi``); mutants as before at every level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28

Pictures
--------

``marapi_tdi.png`` and ``tdi_partition.png`` are generated files: ``make pictures`` draws
them from the final databases of both levels with ``scripts/picture_shapes.tcl`` and
``flow/common/picture.py``. The committed partition comes from the rebuild of runs/11, and
the committed top from release 1.0.1's balanced build of runs/26. Set
``PICTURE_PARTITION_DB`` and ``PICTURE_TOP_DB`` to draw other databases:
``tdi_partition_eco.png`` is the dark-level ECO's partition of runs/18, drawn with
``make pictures PICTURES=build/pictures_eco`` and both variables set to the ECO's final
databases. The offset registers and the new cones sit in the east part of the channel
between the two row-buffer banks.

``tdi_partition_lanes2.png`` and ``marapi_tdi_lanes2.png`` are the two-lane derivative's
routed partition of runs/23 and top of runs/25, drawn with ``make lanes2-pictures`` (into
``build/lanes2/pictures``).
