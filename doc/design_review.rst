========================
marapi-tdi Design Review
========================

Before design work, the plan was reviewed against the requirements by working concrete
cases through it: area and pins against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own hazards. Findings
R1 to R14 come from that review and were fixed in the plan. A second review of the line
control, the drift generations and the metrology resets gave R15 to R20. Each of these held
for the plan, and each is fixed by the rules of the marapi-tdi Specification and the
Interface Specification. These cases were found by reading, before anything was run.
Three more came from the RTL. R21 was found by reading the first three-lane accumulator
before any bench run with three lanes, R22 by the first testbench runs, and R23 by the
first placement of the partition. The late dark-level change had the same review, against
the requirements, the specification's section Dark-level subtraction and the frozen RTL, by
reading. It gave E1 to E5, which the specification and the Interface Specification now fix.
The plan of the two-lane derivative (release 1.1) was reviewed by reading as well, against
the requirements, the released specification, scripts and run records, and the locked
limits. It gave D1 to D5, and the derivative's plan was fixed by them.
No requirement was eased.

The last column names the testbench run (workload, nodrift, extremes, backpressure400,
backpressure_long, midline_writes, core_reset, met_reset, lost_beat, line_step), the short
run of the two-lane setting (lanes2, from ``make lanes2``), or the flow run that covers the
case. For E1 to E5 it names the change's testbench run, dark_level, which runs on the
patched RTL and the ECO's netlist, or items of the ECO's sign-off. Its first sixteen lines
are the workload with offsets set, on which it measures the bench figures, and its other
lines are back to back with new offsets in every line, then both resets. Every run of the frozen testbench also runs
on the patched RTL, where all offsets stay 0 and every output must equal the frozen
design's. For D1 to D5 it names the check of the derivative's build or sign-off. The
marapi-tdi Verification describes each run. Unless marked, the testbench runs use the
product setting of three lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - All 512 beats come back to back at slope +28/1024, 7 offset steps a partition row.
       Each row takes 135 cycles while a row arrives every 128, so row 3 starts 21 cycles
       late and the first beat leaves after about 35 cycles, against 20.
     - serious
     - Every row is resampled in at most 128 cycles at full drift. The tap fetch reads four
       columns a cycle ahead of the lanes, so a step costs no cycle with either lane
       count. Three lanes also leave 42 spare cycles a row.
     - workload (rows back to back at full drift, output_latency_cycles), lanes2
   * - R2
     - With one accumulator macro per half partition, partition 0's row-3 sums come from
       one lane at one beat every two cycles. A line needs 575 of its 576 output cycles
       without drift and 579 at full drift, so each line starts later than the last until
       the slots run out.
     - serious
     - The accumulator is banked by pair parity, and the lanes take neighbouring columns.
       A line of 512 beats then leaves within the 576-cycle line with the framer ready,
       in up to about 551 cycles.
     - workload (eight lines or more, line_cycles, latency not growing), nodrift
   * - R3
     - Slots are never marked valid. After a core reset, rows 1 to 3 of the first line add
       into slots that no row 0 opened, and an output leaves with old or unknown sums. A
       dropped line or a change of line step leaves the same gap.
     - serious
     - Each slot is free, open or complete, and a reset frees it. A slot opens, cleared,
       by the keep decision at a line start. Contributions to a slot that is not open are
       discarded, and only complete slots are read out. The Interface Specification
       states which output lines leave.
     - core_reset, lost_beat, backpressure_long
   * - R4
     - ``out_ready`` is low for 400 cycles after row 3 of line L. If partition 0's
       cut-through sums are not stored, its lanes wait, and the next line's row 2
       overwrites the unread row 3 by cycle 321 without ``sts_overflow``.
     - serious
     - Every partition writes its row-3 sums into their slot and never waits on
       ``res_ready``. The merger takes cut-through pairs only while it can.
     - backpressure400, backpressure_long
   * - R5
     - ``met_rst_n`` is asserted between a packet header and its payload. The parser then
       takes the next header as payload and broadcasts a wrong write to every partition.
       A core reset in mid-packet does the reverse.
     - serious
     - Headers are marked by bit 31. Either reset resets the parser, which discards words
       until the next header, so a packet cut by a reset is lost whole.
     - met_reset, core_reset (each in mid-packet, then a write in the first cycle after)
   * - R6
     - Row 2's phase entries for line n+1 are written across the start of line n+1, so the
       rows of one line use different drift. A slope reversal from +28/1024 to -28/1024
       read from live registers splits a row with a jump of 21 columns.
     - serious
     - Drift and registers are copied at each line start, and the next line is built
       from the copy alone (see also R19).
     - midline_writes (samples and writes mid-line and mid-row, slope reversal)
   * - R7
     - With one accumulator macro per half partition, three lanes put two lanes on one
       two-port macro and leave no port for the readout. Choosing the lane count by cell
       count was held to pad the design.
     - serious
     - Pair-parity banking serves two and three lanes. With three lanes a pair assembler
       hands the accumulator whole pairs only, so no forwarding is needed. The
       specification gives both port schedules. The sizing rule stands, because the
       customer accepts one to three lanes. Applied at the first synthesis, it chose three
       lanes. One lane cannot keep a 576-cycle line and is not used.
     - workload at three lanes, lanes2
   * - R8
     - A lost beat brings ``in_sol`` at beat 511, and the resampler waits for a row that
       never completes.
     - minor
     - ``in_sol`` always restarts the line. A cut line is discarded with every output it
       could feed (R18), ``sts_line_cut`` is set, and beats past 511 are dropped. The
       first accepted beat is the one sampled at the reset's release edge.
     - lost_beat, core_reset
   * - R9
     - A slope of 32/1024 reaches column -17, beyond the halo.
     - minor
     - The drift unit clamps the slope to 28/1024 and the offsets so that the shift stays
       within +-14 columns, and sets ``sts_clamped``.
     - extremes
   * - R10
     - The FIFO's asynchronous reset can hand over a half-cleared word.
     - minor
     - The FIFO storage has no reset. Each side is reset by either reset pin and released
       by its own synchronizer, and ``met_ready`` stays low until the read side's release
       is confirmed (R20).
     - met_reset (resets at varied phases in mid-traffic)
   * - R11
     - Lane b's last pair lands a cycle after lane a's, and the first beat needs column 1
       as well, so the latency estimate was one cycle short.
     - minor
     - The estimate is 16 cycles with 4 in hand, and the specification lists the stations.
       The registered accumulator read (R23) added one station. The workload run measures
       17 cycles with three lanes (commit d62d887) and 16 with two (``make lanes2``).
     - workload (output_latency_cycles)
   * - R12
     - The plan called 576 cycles the partition's work while also calling 64 of them
       spare.
     - minor
     - The work is 1,024/lanes cycles a line (512 with two lanes, 344 with three), and
       the specification derives the row counts.
     - workload (line_cycles)
   * - R13
     - A slot change inside a pair would need two accumulator words in one cycle.
     - minor
     - The line step is set per row and is the same for every column, so the slot never
       changes within a row.
     - line_step
   * - R14
     - Every macro pin lies on one edge and the five macros stack in one column, so three
       pin edges face south and the rule of keeping pin edges off the port side cannot
       hold.
     - minor
     - Every pin edge faces a logic channel, and none lies within 200 um of the port edge
       (386 um in the floorplan script's stack).
     - floorplan check, partition placement
   * - R15
     - Each partition decided overflow alone, so one output line could be lost in some
       partitions and kept in others, and the merger would join parts of different lines.
     - serious
     - The top decides keep for every line from its busy bits, sends it as ``pix_keep``
       with ``pix_sol`` and drives ``sts_overflow``. The merger checks that the partitions
       present the same ``res_slot``.
     - backpressure_long (exact set of lines that leave), backpressure400
   * - R16
     - A change of the along-scan line step left stale sums in a slot or slots that were
       never opened.
     - serious
     - The step is set per row, 0 or 1, the same for every column. Slots open by line
       count and are cleared when they open, every contribution to an open slot adds, and
       completion follows the line count.
     - line_step
   * - R17
     - The first line after a reset used phase-table entries that were never written.
     - serious
     - The first line after a reset is a priming line that keeps no output, so its
       contributions are discarded. The first output that can leave is P+2.
     - core_reset
   * - R18
     - An early start-of-line damaged four output lines, but only one was discarded.
     - serious
     - A cut line n discards every output it could feed (n-3 to n+1), the next line is a
       priming line, and ``sts_line_cut`` flags the cut until a CLEAR write.
     - lost_beat
   * - R19
     - The drift copy was replaced at the next line start before row 3 of the next line
       had been built from it.
     - serious
     - Three generations (live, shadow at the line start, build copy when row 0 of the
       next line is built). All four rows of line n+1 are built from the copy taken at the
       start of line n.
     - midline_writes
   * - R20
     - The metrology port accepted words during a core reset and could miss a short
       reset of the other domain.
     - serious
     - The write side is reset asynchronously by either reset pin, and the read side by
       ``rst_n`` and by the write side's reset through a two-flop synchronizer on clk, so
       that it is cleared just after a clk edge. Each side is released by its own
       synchronizer. ``met_ready`` stays low until the read side's release is confirmed.
     - core_reset, met_reset
   * - R21
     - The first three-lane accumulator read finished sums through port A only, which the
       accumulate reads hold three cycles in four during a pass. The readout then ran at
       half rate during every row, and a line needed about 660 output cycles against 576.
     - serious
     - The readout reads through whichever port of a bank is free, two pairs a cycle where
       both banks allow, into a result queue of five entries (four with two lanes). The slot clear keeps its
       128-cycle bound by priority on port B.
     - workload at three lanes (line_cycles 576), lanes2 for the other setting
   * - R22
     - Registers behind a clock gate took no reset in a simulation that starts in reset,
       because the closed gate passed no clock edge. ROW_ENABLE read 0 after power-on, so
       every sum was 0.
     - serious
     - Every clock gate is held open while its reset is asserted.
     - every testbench run
   * - R23
     - The accumulator's readout selects sat behind a 6.9 ns SRAM access and missed
       placed setup by 0.70 ns.
     - serious
     - Every accumulator read port feeds a plain flop, and the readout selects work a
       cycle later (commit d62d887). The accumulate path keeps its timing, because its
       read-data register already existed and only lost its enable. The readout gains one
       cycle (read-back at e10, ``res_valid`` at e11), and the result queue is five entries
       deep with three lanes and four with two. ``res_ready`` only selects between two
       prepared queue states (8 cell levels). The block latency is 17 cycles with three
       lanes and 16 with two, within 20.
     - partition placement (slow-corner setup), workload (output_latency_cycles), lanes2
   * - R24
     - At the top's gate-level runs from random starts the partitions run as RTL. Fed by
       the top's synchronized reset, a partition saw no falling reset edge when that reset
       started low, so its own synchronizer kept a random value until the first clock edge
       and its assertions fired there.
     - minor
     - Each partition takes the ``rst_n`` pin and synchronizes it itself (commit 350b753).
       The beat pipeline of two stations keeps the first accepted beat, sampled at edge E,
       behind the partitions' release.
     - core_reset; twelve random starts of the RTL bench; gatesim at the top
   * - E1
     - DARK_OFFSET_1 is written with 300, 200 cycles before the start of line n. Under the
       rule of drift and ROW_ENABLE (line m uses the values live at the start of line
       m-1), row 1 of line n must still use 0, but the row writer uses the offsets while
       line n arrives. Reading the shadow taken at the start of line n, it subtracts 300
       one line early. Reading a copy taken like the phase generator's build copy, about
       215 beats of the line use one generation and the rest another.
     - serious
     - DARK_OFFSET has a rule that one copy serves: line n uses the values live at its own
       start. The partition copies live into a line copy when it takes the ``pix_sol``
       beat, and that beat takes DARK_OFFSET_0 from live. A write taken in the same cycle
       as the line start is used from the next line on. At the pins a write whose last
       word comes at least 100 cycles before ``in_sol`` of line n is used by line n.
     - dark_level (writes 100 to 300 cycles before a start of line, and in the first
       cycle after each reset ends, first line that uses them checked)
   * - E2
     - Subtracting at the bank write ports, lane a's pair is written one cycle after its
       beat and lane b's two, with no row or line in the pending write. At beat 127 the
       beat count already reads row 1, so columns 126, 127, 254 and 255 of every row take
       the next row's offset (row 3 takes row 0's), and at a back-to-back line start the
       last pairs take the next line's offsets. The neighbour's halo copy of the same
       columns takes the right offset, so the boundary columns differ between the two
       partitions.
     - serious
     - The row writer subtracts in the cycle in which it accepts the beat, on lane a,
       lane b and the halo, with the offset of the beat's own row (three subtractors).
       The hold registers and pending writes carry finished pixels. Every column held in
       two partitions is then stored with the same value in both.
     - dark_level (four different offsets, beats back to back across a line boundary,
       columns 254 to 257 read through both partitions' copies, a different offset per
       row, pixels below, at and above it, lanes and halo, full drift)
   * - E3
     - A register after the subtractor delays beat 127's halo pair past ``row_done``, so
       the tap fetch reads the pair in the cycle in which it is written. Holding
       ``row_done`` back instead costs a cycle of the 20-cycle latency.
     - minor
     - The halo subtraction is combinational from the port register to the row-buffer
       write port, and the change adds no cycle on any path. The latency table and the
       576-cycle line stand.
     - ECO sign-off of the partition (setup on the halo write path at the slow corner),
       flat timing, dark_level (``line_cycles`` at most 576,
       ``output_latency_cycles`` at most 20, 17 expected, on its sustained lines)
   * - E4
     - The frozen partition reads only ``cfg_data[3:0]``, so synthesis removed the port
       registers of bits 4 to 15, and the sign-off configuration allows those inputs as
       unread. A 12-bit offset needs bits 11 to 4, and the top's nets to those pins were
       never timed, because the partition's view has no arc on them.
     - minor
     - The ECO adds the eight port registers beside the ``cfg_`` pins, the unread list
       narrows to ``cfg_data[15:12]``, the partition's views are written again, and the
       top's nets to these pins are timed flat.
     - ECO sign-off at both levels, flat timing on the ECO databases, dark_level (offsets
       with bits 11 to 4 set and cleared). Done so far (runs/16, runs/17): dark_level
       passes; the ECO gives the eight ports an input buffer each; the ECO'd partition is
       signed off; the top with the ECO partition's abstract and views meets setup and
       hold on these nets once five of its cfg_data drivers are sized up in place. The
       top's ECO sign-off has run without its DRC item and fails its macro-view check.
       Flat timing on the ECO misses by 0.301 ns on the recovery of
       ``cfg_data_q[8]`` and ``[7]`` from ``rst_n`` (runs/17), which is open.
   * - E5
     - About 150 added flops on one chain would put it 24% over the others, and
       registers clocked from a clock gate about 1,000 um away miss the clock-slew limit
       that the closure ECO met with leaf buffers.
     - minor
     - The change adds 104 flops, and the ECO stitches them into the four chains in
       equal shares of 26. The offset registers get leaf buffers of their own beside
       them, driven from the register block's clock gate.
     - scan shift on the ECO's partition, clock-slew item of the ECO's partition sign-off.
       Done so far (runs/16): the clocks check of the ECO's partition sign-off passes, and
       the four chains hold 648, 648, 648 and 649 flops, and the scan shift through the
       ECO'd partition's final database passes (runs/17).
   * - D1
     - The released top meets setup on ``rst_n`` into the partitions by +0.327 ns, its
       smallest slack. The clock-entry trial, which built nearly the planned structure,
       read -0.30 ns after the clock tree and -0.343 ns at global route. The top's
       registers, from whose mean arrival the 3.8 ns input budget counts, were delayed to
       follow the partition's port registers, while the partition's other registers,
       which take the reset, kept their early clock.
     - serious
     - The port registers' branches are set to the partition's mean register arrival, not
       its latest, and the reset synchronizer flops sit on the same branches. The
       clock-tree step stops unless the ``rst_n`` recovery slack is met at every instance,
       besides skew and top setup.
     - top setup and flat timing per instance at the clock-tree step and at sign-off of
       ``marapi_tdi_lanes2``
   * - D2
     - The derivative's testbench is the frozen bench with the dark-level bench patch
       applied. Signed off from a patched copy, the sign-off finds no locked files and the
       lock item reads N/A. Signed off where the lock is found, the lock item fails on the
       changed bench file, and a pending row cannot leave the lock open.
     - serious
     - The derivative is signed off from the project's root. Its design descriptions name
       the patched sources in a build copy, so the bench at the root stays equal to the
       locked one and the lock item is judged. The locked bench reads its case files from
       ``tests/cases`` under the folder it runs in. The dark_level case files are files of
       the locked bench patch, which the ECO's source step writes into the patched copy;
       ``make lanes2-cases`` copies them from there to the root's ``tests/cases`` before
       the derivative's function checks and sign-off, as build outputs that git ignores.
       Without them the dark_level run fails ("$readmem file not found"), with them it
       passes (runs/23).
     - the lock item and the bench, coverage, mutants and gate-level items of both
       derivative sign-offs
   * - D3
     - The floorplan check's utilization counts cells and macros over the core, and in
       release 1.0 it rose from 50.2% at synthesis to 53.4% at placement. An outline sized
       from the synthesized area for 53% would reach about 56% at placement, outside a
       window of one point, and a correction after placement would move an outline that
       should already be fixed.
     - serious
     - 53% is the check's figure at placement. Both outlines are derived once, from the
       synthesized area and the growth that release 1.0 measured, fixed before placement
       and stated in the specification.
     - ``scripts/check_floorplan.tcl`` at the derivative's placement, then the die-area
       goals
   * - D4
     - ``make views`` is a target and a sign-off step of release 1.0, and pointing it at
       the derivative would change that release. A clock change made in the partition
       constraints or the abstract script, which both share, would change release 1.0's
       timing views while its GDS stays the same, so a comparison of GDS alone would pass.
     - minor
     - The derivative writes its views with a target of its own (``make lanes2-views``),
       run by its own sign-off target, and keeps its constraints and settings in files of
       its own. Release 1.0 is shown unchanged where its results come from: every command
       of its build, views and sign-off steps, the environment that they get, and every
       stage hash, which covers the constraints and scripts that its timing views read.
       Release 1.0 was not rebuilt.
     - ``make release-unchanged`` against commit 098faa7 (runs/21)
   * - D5
     - Estimated from the global routes, the partition's clock tree read about 500 ps later
       than the extraction, which gave 970 ps of skew against 392 ps. A balance found on
       placement estimates did not hold after routing either.
     - minor
     - The global-route figure is used as a trend only. The 100 ps rule is judged on the
       routed databases with their own extractions, with every parasitics path of the
       skew script set and none left at release 1.0's. A miss is listed only after a
       balancing pass on the routed design.
     - ``scripts/interface_skew.sh`` on the derivative's final databases with their own
       extractions

The review of the derivative also asks that its area, cells and power be compared with the
released design with its dark-level ECO (26,148 partition cells at synthesis, 44.475 mW),
and that a mutant that survives at two lanes and that the locked bench cannot catch be
listed with its reason, not answered by a bench change.
