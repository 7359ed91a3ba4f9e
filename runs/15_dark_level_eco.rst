Dark-level ECO on the frozen partition, first run
=================================================

``make partition-dark-eco`` (eco/eco.mk) took a copy of the closure ECO's final partition
database and added the dark-level subtraction of the specification's section Dark-level
subtraction. It ran on 4 threads. The change itself and its route ran under make (commit
e0be007, eco/dark_level.tcl). The antenna check and the extraction were then run by hand
with the commands of the same rule, after the antenna repair had crashed. The repair round
on the extraction (eco/dark_level_repair.tcl) reached its route, whose first pass was still
at 60% with 5,867 violations after 14 minutes, and was stopped for time. The database in
``build/eco/flow/tdi_partition`` is therefore the routed change without that round, filled
by hand (filler_placement on 5_3_eco_route.odb) and finished and reported with the flow's
finish and eco/dark_level_report.tcl. The target has not yet run from end to end in one go.

Netlist comparison
------------------

The patched copy (``make eco-source``) was synthesized by its own flow rules: 26,153 cells
and 2,593 flops, against 25,687 and 2,489 for the frozen RTL (the specification's 26,148
came from an earlier synthesis; ABC's mapping differs by a few cells). Registers were
matched by name without the cell type that Yosys appends (``$_DFFE_PN0N_`` in one run,
``$_DFFE_PN0P_`` in the other). Comparing the registers, ports and macro outputs that each
endpoint depends on gave:

========================================================== =====
item                                                       count
========================================================== =====
registers added (48 live offsets, 48 line copy, 8 ports)   104
changed register inputs (``hold_a``, ``hold_b``,
``hold_halo``, ``pending_a`` and ``pending_b`` [23:12])    60
changed row-buffer write data (``A_DIN[23:12]`` of each)   24
logic cells in the new cones (the netlist's buffers left)  792
cells removed by the sweep, antenna diodes among them      333
========================================================== =====

The scan outputs are left out of the comparison, because the chains are stitched after
synthesis. A first run that compared them reconnected ``scan_out`` to the netlist's tie.
The cones are copied whole down to registers, ports and macro outputs, so the select logic
of the write ports and of the hold and pending registers is copied along with the
subtractors, and the old copies are swept. That is why 792 cells are copied for a change
that synthesis counts as 357 logic cells.

Placement, clock and scan
-------------------------

The 563 new cells were placed at the mean of their neighbours, held inside the row-buffer
channel (235.7 to 914.5 um by 1,332.1 to 1,458.4 um) except the eight port registers, which
stay by their pins, and legalized with the 30,277 frozen cells locked. The largest shift in
legalization was 190 um, since the channel is nearly full.

The 96 offset registers hang on 12 leaf buffers of eight, two distribution buffers and a
trunk of three repeaters from ``u_register_block.u_clock_gate.u_cell``. The eight
``cfg_data_q`` registers took five leaf buffers of their own on the parents of their
neighbours' leaves (``clknet_6_49_0``, ``6_52_0`` and ``6_54_0_clk_regs``). The frozen
chains hold 622, 622, 622 and 623 flops (not 593 to 594, as the specification had said),
and 648, 648, 648 and 649 after 26 new flops each.

Timing
------

Slow-corner setup and TNS and hold at both corners, in ns. "Placement" rows use
OpenROAD's placement estimate with every cell and net that the change does not touch held
by dont_touch; "extracted" rows use the sign-off extraction of eco_timing.tcl.

========================================== ======= ======== ========= ========= ===== ===
stage (log)                                setup   TNS      hold slow hold fast slew  cap
========================================== ======= ======== ========= ========= ===== ===
frozen, extracted (5_4_dark)               +0.090  0        +0.156    +0.019    0     0
change placed (5_4_dark)                   -4.084  -242.6   -0.468    -0.382    203   4
repair_design, 155 buffers                 -2.122  -123.5   -0.468    -0.382    0     0
repair_timing setup, margin 0.3            +0.259  0        -0.468    -0.382    0     0
repair_timing hold, 66 hold buffers        +0.259  0        +0.021    +0.018    0     0
routed, extracted (eco_extract_route)      -4.715  -302.8   -0.030    -0.022    136   49
repair_design on the extraction            -4.369  -267.7   -0.030    -0.022    4     18
repair_timing setup (5_5_dark_repair)      -3.037  -133.2   -0.030    -0.022    4     18
========================================== ======= ======== ========= ========= ===== ===

The last two rows are before that round's route, which did not finish, so the finished
database carries the routed figures (-4.715 ns).

The route took 36 minutes: the detailed router's first passes left 4,504, 1,408 and 1,243
violations before it reached 0. The routed extraction then read 4.8 ns worse than the
placement estimate. The nets from the south port registers (``pix_lane_a_q``,
``pix_lane_b_q``, ``pix_halo_q``) now reach the subtractors 1,300 um away in the channel,
and the placement-stage repair had left them unbuffered:

.. code-block:: text

   eco_dark_7391/A1                        2.51    3.84   -1.34 (VIOLATED)
   pix_lane_a_q[1]$_DFF_PN0_/Q             2.51    3.65   -1.14 (VIOLATED)

The repair round on the extraction mended those, but the worst path stays 3 ns short. It
runs from the line copy through the offset select, the subtractor and the saturation to
``pending_b[12]``: 26 cells and 9.95 ns at the slow corner, launched 0.86 ns late by the new
branch (3.03 ns against 2.17 ns at the capturing leaf):

.. code-block:: text

      3.03 ^ u_register_block.line_dark_offset[12]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
     10.39 ^ eco_dark_7316/Y (sg13g2_o21ai_1)
     12.98 ^ u_row_writer.pending_b[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     -3.04   slack (VIOLATED)

The area script's ripple mapping of the 13-bit subtraction and the select behind it is as
deep as in the patched netlist, and sizing cannot shorten it. The cells of each cone are
also spread by the full channel (a single fanout-1 net carries 50 fF). Closing the path
needs the cones placed tightly together, the offset registers' branch shortened to the
depth of the row writer's leaves, and, if that is not enough, the subtraction mapped for
delay, which would change the synthesis settings that the ECO shares with the frozen flow.

Antennas
--------

After the route, check_antennas found 24 nets (27 pins) over the ratio. repair_antennas
stopped with a segmentation fault in ``RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``),
first in the routing session and again in a session of its own on the written database.
The antenna step now only checks and reports, and the 24 nets stand.

Report
------

eco/dark_level_report.tcl compared the finished database with the frozen one. The outline,
every pin's shapes, the pin order on each edge and the five macros are as frozen. The full
list is in the report (``eco_dark_level.rpt``) and the added cells in
runs/eco_dark_level_instances.txt.

=============================================== =====
kind                                            count
=============================================== =====
cells added                                     1,167
cells removed                                   333
cells resized                                   5
cells moved (place10780, 3.78 um)               1
nets rerouted                                   386
new nets routed                                 1,175
=============================================== =====

The resized cells are the port registers ``pix_sol_q`` and ``pix_valid_q`` (to
sg13g2_sdfrbpq_2) and three repair buffers, two of them (place10779 and place10780) on the
rst_n tree that the new port registers joined. Fill is left out of the counts, since it is removed and placed again.

Sign-off, in part
-----------------

``signoff run signoff/tdi_partition_eco.toml -j 4 --only
placement,frozen,corners,parasitics,slack,clocks,electrical --out
build/signoff/tdi_partition_eco.partial`` gave:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 35 s
   FAIL  frozen       5 of 6 items passed, 134 s
           fail listed: 4 frozen.except names that match no change: ANTENNA_85, ...
   PASS  parasitics   3 of 3 items passed, 161 s
   FAIL  electrical   10 of 19 items passed, 161 s
           fail slew/func/slow_1p08V_125C: 136 pins over; worst eco_dark_7391/A1 3.843 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 49 pins over; worst pix_lane_a_q[1]$_DFF_PN0_/Q 578.8 fF (at most 300)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: cfg_data[10], ...
   FAIL  slack        35 of 42 items passed, 163 s
           fail setup/func/slow_1p08V_125C: -4.7154 ns (at least 0), u_row_writer.beat_count[7]$_DFFE_PN0P_/Q
                to u_row_writer.hold_halo[0]$_DFFE_PN0P_/D; 99 of 5446 endpoints miss, by 302.8 ns in all
           fail hold/func/slow_1p08V_125C: -0.030347 ns (at least 0), u_phase_generator.slope_three[9]$_DFFE_PN0P_/Q
                to u_register_block.live_slope[25]$_DFFE_PN0P_/SCD; 1 of 5446 endpoints miss
   PASS  corners      12 of 12 items passed, 165 s
   PASS  clocks       10 of 10 items passed, 254 s

The outline, pins, pin order, ports and placement items of the frozen check pass. Sign-off
does not count antenna diodes as cells, so the four that the sweep removed were taken out
of the exception list, which now names 329 removed cells and the one moved buffer. Its
figures are 1,167 cells added, 329 removed, 5 resized, 1 moved and 1,900 nets rerouted.
Run again with that list (``--only frozen,goals --out build/signoff/tdi_partition_eco.frozen``),
the frozen check passed 6 of 6 items, and the ECO's three count goals passed; the die-area
goal had no figure in that run, since it comes from the placement check, which measured
1,875,136 um2 in the first.
The clock check passes with the new branches: the port skew and the clock slew hold. The
setup figure equals the flow's extraction to the picosecond. The hold misses are scan links
into the register block, whose gated clock now also drives the offset registers' trunk and
arrives later, and the repair round held those nets, since the change does not touch them.

The rest of the sign-off (function, equivalence, routing, antenna, grid, DRC, LVS, power)
has not run on the ECO's database. Each miss stands in signoff/pending.

Next steps
----------

- Buffer the port registers' nets to the channel on the extraction (the repair round does),
  and put input buffers on ``cfg_data[11:4]``.
- Place each cone compactly beside the row writer's hold and pending registers, and drive
  the offset registers from the gate's first tree buffer rather than from the gate's own
  net, so that the register block's clock keeps its delay.
- Take the repair round through its route, with the hold repair free to touch the scan
  links into the register block.
