=======================
marapi-tdi Verification
=======================

The function of marapi-tdi is checked at the top level by one self-checking testbench,
``tb/marapi_tdi_tb.sv``, against a reference model written from the marapi-tdi
Specification. The model turns every run into case files, and the testbench drives the
block from them and compares each output line with the model's. The sign-off command
runs the testbench, coverage and mutants at both levels. A few short scripts of the
project cover what the command does not.

Testbench runs
==============

The testbench has twelve runs, selected by ``+test=NAME``. Each run checks the exact set of
output lines that must leave, every beat of those lines, the line order and the status
pins. Unless noted, the runs use the product setting of three resampler lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it covers
   * - workload
     - Sixteen lines at the 576-cycle line period with all 512 beats back to back, at full
       drift (slope +28/1024, then -28/1024), with a drift sample in every line. It
       prints the bench figures ``line_cycles`` and ``output_latency_cycles``, and
       partition 0's 128 pairs of every line must leave in 128 consecutive cycles.
   * - nodrift
     - Lines without drift, with one-cycle gaps inside two of them. No status may be set.
   * - extremes
     - Drift samples beyond every clamp (shift, yaw and magnification at their extremes),
       ``sts_clamped`` set and cleared by CLEAR writes.
   * - backpressure400
     - ``out_ready`` low for 400 cycles twice, and random framer stalls of one to three
       cycles. No line may be lost.
   * - backpressure_long
     - ``out_ready`` low for five line periods, and later for twelve, during which line 28
       is cut after outputs 28 and 29 were lost to an overflow. Their slots still hold
       outputs 20 and 21, which must keep them, so outputs 36 and 37 are lost as well. The
       exact lines lost, ``sts_overflow`` and its clears are checked.
   * - late_stall
     - ``out_ready`` low for three line periods from beat 400 of line 6, while output line
       2 is in its last quarter, partition 3's pairs (near beat 448 of 512 when the stall
       begins, 445 at two lanes). The stall lasts past the start of line 9, which
       decides output line 10 in the same slot, so output line 10 must be lost with
       ``sts_overflow`` and must not leave. The backlog loses output lines 11 to 17 as
       well, and 18 to 20 must leave. ``sts_overflow`` is then cleared and must stay low.
   * - midline_writes
     - Drift samples and register writes in the middle of lines and rows, a slope
       reversal, ROW_ENABLE changes, writes to unused addresses, reserved packet types and
       aborted packets, with random framer stalls.
   * - core_reset
     - A core reset in row 1 with a drift packet cut after two words, beats without a
       start of line after it, a short reset pulse between lines, and an ``in_sol`` beat
       and a packet in the first cycle after each reset. A third reset offers a start of
       line at edge E-1 with the other 511 beats of a whole line behind it. All of it must
       be dropped, so the next start of line is the priming line.
   * - met_reset
     - Metrology resets at varied phases and lengths in mid-packet, with orphan payload
       words and a header offered in the first cycle after each reset.
   * - lost_beat
     - Fifty lines with six cut lines (cut at beat 100 to 511, some inside a row that is
       still being resampled), a long line, an early start of line, gaps, and a framer
       stall. ``sts_line_cut`` and the lines lost are checked.
   * - line_step
     - Along-scan line steps changing from line to line, including an output line with no
       contribution (it must read 0) and one with eight.
   * - back_to_back
     - Sixteen lines at the 576-cycle period whose 64 spare cycles come before row 3, so
       that row 3 runs straight into the next line's row 0 and the slot clear has no
       slack (the marapi-tdi Specification, section Slot clear on open). Row 0 always
       steps, so each opened slot takes its first sums 133 cycles after its line start.
       Every line must meet the latency and line period goals, and partition 0's 128
       pairs must leave within 167 cycles, at full drift of both signs.

The status pins are held to the Interface Specification, section Registers, in every run.
The testbench follows the ingress rules itself. ``sts_overflow`` and ``sts_line_cut`` must
rise exactly two edges after the edge that samples the start of line setting them, and at
no other edge. Every line lost to a busy slot must show ``sts_overflow`` at that edge.
``sts_clamped`` may rise, and a CLEAR may act, only within the 40-cycle commit time after
a metrology word. In the runs the statuses changed at most 10 cycles after the word. The
testbench also checks that its own cases keep the 576-cycle line period for every line
that is not cut.

The testbench checks a line lost to a busy slot against ``sts_overflow`` two edges after
its start of line. The bit is sticky, so an earlier overflow that was not cleared also
passes that check, and a run that tests a loss clears the bit before it. The testbench
also looks for the holder of a slot among the outputs in the model's table alone, so an
output kept in the last lines of a run is never taken as a holder. Both are limits of
the locked testbench.

The runs of ``signoff run --only bench,coverage,mutants`` on 2026-12-22 at commit aed2e68
gave these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - goal
     - measured
   * - ``line_cycles``
     - workload
     - at most 576
     - 576
   * - ``output_latency_cycles``
     - workload
     - at most 20
     - 17
   * - output latency
     - back_to_back
     - at most 20
     - 19
   * - partition 0's 128 pairs
     - workload
     - 128 cycles
     - 128
   * - partition 0's 128 pairs
     - back_to_back
     - at most 167 cycles
     - 167

Reference model and cases
=========================

The reference model (``model/tdi_model.py``) computes the output lines of a run from the
rules of the specification: resampling, accumulation, slots, priming and cut lines,
overflow and the drift and register generations. ``model/gen_cases.py`` defines the twelve
runs and writes their case files to ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make cases``
     - Regenerates the case files in ``tests/cases/`` from the model.
   * - ``make check-cases``
     - Regenerates them into ``build/cases/`` and fails if they differ from the committed
       ones.

Mutants and coverage
====================

``make function`` runs the sign-off command with lock, design rules, bench, coverage,
mutants and the planted faults at both levels. The partition is tested through the
top-level testbench. The figures below come from ``signoff run
signoff/tdi_partition.toml -j 4 --only bench,coverage,mutants`` and the same for
``signoff/marapi_tdi.toml``, run on 2026-12-22 at commit aed2e68 and repeated at commit
7bd6002 with the same survivors.

.. list-table:: Function checks, 4 cores
   :header-rows: 1
   :widths: 18 46 36

   * - level
     - mutants caught (all, control)
     - result
   * - ``tdi_partition``
     - 28 of 30, 17 of 20
     - passed, mutants 153 s
   * - ``marapi_tdi``
     - 28 of 30, 15 of 20 at three lanes
     - passed, mutants 556 s

Before the back_to_back run the same draw left the partition at 27 of 30. Coverage passes
at both levels, with at least 90% of lines and 90% of branches covered. The eleven runs
simulate in 1.6 s together, of which back_to_back takes 0.13 s, so the bench check stays
at about 40 s, most of it the build.

With late_stall, ``make function`` (8 cores, runs/28) left the same survivors at both
levels: partition 28 of 30 and 17 of 20, with 98.7% of lines and 96.2%
of branches covered; top 28 of 30 and 15 of 20, with 99.1% and 97.1%. The twelve runs
simulate in 2.2 s together.

Survivors and their answers
---------------------------

Each survivor of the two draws was read against the RTL and the specification. A survivor
that legal input can reach has a directed case. Where it can't be reached, the reason is
given, and a testbench check is named where the condition is visible at the pins. The
testbench may not reach inside the design, so a condition on internal state alone has no
testbench assertion.

.. list-table:: Partition draw
   :header-rows: 1
   :widths: 22 58 20

   * - mutant
     - answer
     - result
   * - 25, ``accumulator.sv:323``, the pass counter never counts down
     - back_to_back. The clear then counts as urgent in the wrong cycles and takes port B
       from partition 0's cut-through readout, which needed 189 cycles for its 128 pairs
       against the 167 of the Specification, section Slot clear on open.
     - caught
   * - 17, ``tap_fetch.sv:153``, a pass that starts at shift -16
     - Not reachable from any input. The phase generator saturates every shift at 14
       columns (section Phase table port), so the first tap of column 0 lies at position
       f + 15, at least 1, and the constant is never selected. The extremes run drives
       the most negative shift that the drift unit passes (-14 columns at every column).
     - survives
   * - 23, ``tap_fetch.sv:353``, ``group_step`` without reset
     - Not reachable. ``group_step`` is loaded in every cycle that selects a group, the
       same cycle that sets ``group_valid``, and the accumulator uses it only with
       ``group_valid``. Before the first group it reaches only port addresses whose
       enables are low.
     - survives
   * - 90, ``accumulator.sv:392``, second readout word ahead of the completing slot's
       writes
     - Not reachable. The readout would have to reach pair p+1 before its write-back.
       The groups of a pass are selected in consecutive cycles, because the reader
       delivers four columns a cycle against three and an offset step costs no cycle
       (section Row-buffer ring). The writes then run at 1.5 pairs a cycle, and the
       readout, which finds a free port for two pairs only in every other cycle of a
       pass, falls behind within the first groups and catches up only after the pass has
       ended.
     - survives
   * - 104, ``reset_sync.sv:14``, the partition's reset released at E-1
     - Not visible. Every partition input comes from a top register on the core reset,
       through the partition's port registers, so the partition sees idle inputs at E-1
       and E and its first beat at E+2. The top's copy of the synchronizer is answered by
       the E-1 case of core_reset. A copy of ``reset_sync.sv`` whose first stage is set at
       reset fails core_reset (output line 27 differs, because the line offered at E-1
       was taken).
     - survives
   * - 108, ``phase_generator.sv:156``, shadow copied while row 0 is built
     - Not reachable in effect. The copy follows the shadow from row 0's copy until the
       generator turns to row 1, after row 1's pass. The shadow changes only at a line
       start, and a start inside that window cuts the line, because row 1 completes 256
       beats before the line is whole and its pass takes under 100 cycles. The rows built
       from the changed copy then belong to the priming line, whose sums are never kept. lost_beat cuts line 17 at beat
       266, inside the window.
     - survives

.. list-table:: Top draw
   :header-rows: 1
   :widths: 22 58 20

   * - mutant
     - answer
     - result
   * - 19, ``sram_acc_bank.sv:16``, port B clock of partition 2's accumulator bank 1
       inverted
     - In a zero-delay simulation port B then works at the falling edge with the same
       cycle's address and data. A write lands half a cycle early, which no read can
       see, because no word is read on one port and written on the other in one cycle.
       A read gives its data half a cycle early, and the flop behind the macro still
       takes the same value, unless port B of that bank reads again in the next cycle.
       That needs two port-B readouts in a row on one bank with different words. Partition
       2 reads behind its stations, mostly one pair a cycle in alternate banks, and no run
       made the data differ.
       The half cycle of setup and hold that a real inverted clock costs can be seen only
       by timed simulation or static timing.
     - survives
   * - 23 (24 in earlier draws), ``accumulator.sv:148``, 127 changed to 119 in the test
       that holds back the dummy pair
     - Not visible at the pins. Odd groups never start at pair 119, so the only change is
       the last group of a pass, whose dummy pair (columns 256 and 257) then wraps to
       pair 0. Its phase entries are zero, so its row enable is 0 and it adds 0. Pair 0
       is read and written back with the same sum, and partition 3 uses port A of bank 0
       for one more cycle. The sums and their order stay the same, and the cycle at which
       a beat leaves is free within the goals (Interface Specification, section Output).
     - survives
   * - 96 and 104, ``accumulator.sv:317`` and ``:315``, the slot-clear deadline counter
       of partitions 1 and 2
     - back_to_back makes the deadline bind. Mutant 96 holds the counter at 128, so the
       clear turns urgent later, and 104 never loads it, so the clear is urgent
       throughout. Either changes only whether port B goes to the clear or to a readout
       read. In partitions 1 and 2 the readout of the completing slot waits behind the
       merger's stations while the clear runs, so few readout reads compete with it. No
       sum was overwritten in any run, and the changed readout order is hidden by the
       stations. The same
       kind of change in partition 0 (mutant 25 of the partition draw) is caught.
     - survive
   * - 99, 103 and 107, ``tap_fetch.sv:295``, ``:339`` and ``:149``, row queue and
       abort of a pass
     - Not reachable with three lanes. Each needs a row to complete while the previous
       pass is still read or selected. A pass takes 86 groups and a few cycles, and rows
       complete at least 128 cycles apart, because a row is 128 beats and the ingress
       carries one beat a cycle. With two lanes a pass takes 128 cycles and these paths
       are used. A two-lane build (``TDI_LANES2``) of a copy of ``tap_fetch.sv`` with the
       change of 99 fails workload, back_to_back and nodrift, but the mutants are drawn
       at three lanes. The term of 107 is also covered by ``phase_active``, because the
       phase reader, 16 columns ahead of the lanes, ends after the couple reader, 32
       columns ahead. A two-lane copy with that change passes, which fits this reading.
     - survive

An earlier draw left a result-station mutant that delays a beat by one cycle. It is not
in the present draw. A one-cycle delay of partitions 1 to 3's beats changes neither the
latency, which counts from partition 0's first beat, nor partition 0's 128 cycles, and
the Interface Specification lets ``out_valid`` fall between beats, so no check at the
pins can see it.

The new checks were seen to fail on bad input. A copy of ``status_port.sv`` with one more
register stage fails lost_beat, backpressure_long and core_reset on the exact status
edges. A copy of ``reset_sync.sv`` that releases at E-1 fails core_reset, as above. A
case of eight lines at a 560-cycle period fails the line period check. These copies
were built and run outside the repository.

Planted fault
-------------

One fault is planted by the sign-off command itself. ``signoff/marapi_tdi.toml`` lists
``tests/cases/last_pair_bad.patch`` as a fault that must fail the bench item, and ``make
function`` runs that item. The patch changes ``output_merger.sv:43`` to ``pair !=
7'd127``: the merger marks beats 384 to 510 of an output line as its last beat and beat
511 not, so the slot's busy bit clears while partition 3's quarter is still leaving. With
the framer ready the slot is free long before a line start decides its next output, eight
lines later, so only a stall inside that quarter that lasts past that line start shows the
fault. The eleven other runs pass with it, at three lanes and at two (``TDI_LANES2``),
with the RTL assertions on and off (runs/28).

late_stall fails with it. In the sign-off command's fault item (runs/28) the first error
is the accumulator's assertion that a kept line opens only a free slot
(``accumulator.sv:533``). The mutant check reads the RTL without assertions, so a copy was
also built without them (Verilator ``--no-assert``, outside the repository). It fails
late_stall at the pins, at three lanes and at two, with eight errors: ``sts_overflow``
does not rise at the start of line 9; output line 2 differs in 49 of its beats from beat
463 on (52 from beat 460 at two lanes); output line 10, now kept, never leaves; and the
line after output line 18 differs from output line 19 at beat 0 and never ends.

Other lane setting
==================

``make lanes2`` builds the testbench with the define ``TDI_LANES2`` (two resampler lanes)
and runs the workload. It passes, with ``output_latency_cycles`` 16 and ``line_cycles``
576.

The two-lane derivative of release 1.1 is verified with the dark-level ECO's testbench at
two lanes: the eleven runs of release 1.0 and dark_level, from the project's root, after
``make lanes2-cases`` has put dark_level's case files in ``tests/cases``, and late_stall as
an extra bench (section Dark-level subtraction run). Both of its levels pass
the bench, gate-level, coverage and mutant checks of their sign-off runs (runs/23):
partition 98.0% of lines and 94.5% of branches, 29 of 30 and 18 of 20 mutants caught; top
98.6% and 96.2%, 29 of 30 and 17 of 20. The marapi-tdi Release Notes give each survivor
and why the locked bench cannot catch it.

Four-state simulation
=====================

``make fourstate`` checks that no control output is unknown after reset. Icarus 13 cannot
elaborate the member selects of unpacked struct arrays that the RTL uses, so the script
has Yosys elaborate the RTL into an unmapped netlist, which keeps unknown values, and
simulates that netlist in Icarus. The testbench ``tb/fourstate_tb.sv`` holds both resets
with both clocks running, releases them, and sends a drift packet and a line. Every
control output must be known from the fifth edge of its clock after the release, and it
is. The target then applies ``tests/cases/fourstate_bad.patch``, which drops one reset, and
the check must fail on it, which it does.

Scan shift
==========

``make scan-shift`` writes the netlist of the placed partition, traces each scan chain
from its ``scan_in`` port, and shifts a pattern through every chain with ``test_mode`` and
``scan_en`` high and both clocks at 50 ns. At commit eb1da60 the four partition chains
held 593 to 594 flops each, and all four shifted their pattern. A copy of the netlist with
two scan inputs swapped fails, as it must.

``scripts/scan_shift.sh marapi_tdi``, part of ``make signoff``, does the same through the
placed top with the placed partition's netlist in each instance: 20 chains, the 16 of the
partitions with 622 to 623 flops each as traced through the top, three top chains of 391
flops on clk and one of 202 on met_clk. All 20 shifted their patterns (run recorded in
runs/07). With ``--bad`` the script breaks chain 16 in a copy of the netlist, and fails.

Floorplan, flat timing and other layout checks
==============================================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and scan targets
of its level: routing layers, supply pin layer, pin sides and order, macro orientation
and keep-outs, the distance of pin edges from the port edge, utilization and the scan
chains. It fails on the hand-written bad floorplan in ``tests/cases/floorplan_bad``.

``scripts/flat_timing.sh`` links the top's final netlist with each partition instance's
final netlist, reads each level's sign-off extraction, and times both modes at the slow
and fast corners with the flow platform's Liberty, which sign-off also reads. On both
levels after their closure ECOs it passed: worst setup +0.090 ns and worst hold
+0.026 ns, both inside the partitions (runs/07). With ``--bad`` it times at a 3 ns period
and fails.

``scripts/interface_skew.sh`` compares the clock arrivals of the top's and the partitions'
registers on each interface pin at the slow corner against 100 ps, and prints for each
partition the arrival at its clock pin and each side's register spread. It fails at
392 ps (runs/07, runs/08); its ``--bad`` case adds 200 ps to one partition's clock and
fails too.

``scripts/latchup_tiled.sh LEVEL`` runs the kit's abutted-tie latch-up rules (LU.c and
LU.c1 of its maximal deck, cut from the deck at run time) on the level's final GDS without
its macros, in 400 um tiles with 12 um borders. It stands in for sign-off's deck of the
same two rules, which runs flat on one core, had not ended on the top after 5.3 hours
(runs/08), and stopped at the command's 180-minute time-out in sign-off 6 (runs/09). Its failing case, ``make latchup-case`` (in ``make ci``), is a small layout
with an abutted NWell tie and an abutted substrate tie that each run 17 um beyond their
transistor's contact, and fails with one marker for each rule.

``scripts/current_density.sh`` holds the currents of sign-off's ir check to the DC
current limits of the technology LEF, per wire and via array. Both levels pass: the
partition's worst is Metal1 at 0.27 of its limit (runs/06), the top's Metal1 at 0.166
(runs/07).

The netlist and layout checks of ``signoff run`` (gate-level simulation, equivalence,
routing, antennas, power grid, IR drop, DRC, LVS, timing with parasitics) run at both
levels; their results are in runs/06 and runs/07.

Dark-level subtraction run
==========================

The dark-level ECO adds one run, dark_level. The model change, the case and the testbench's
write-window check come from ``eco/tests.patch``, and ``eco/runs.patch`` adds the run to
both run lists. ``make eco-source`` applies them with the RTL patch to a copy of the
repository in ``build/eco/src``, and ``make eco-function`` runs the function checks there.
The eleven runs of release 1.0 run unchanged on the patched design, where every
DARK_OFFSET is 0, and must give the frozen design's output lines bit for bit, which they
do.

The released run lists hold twelve runs with late_stall, the most that the sign-off
command takes, so ``make eco-source`` takes late_stall out of the copy's two run lists
after the patches (``scripts/eco_designs.py --set-aside``, which fails unless it finds the
run once in each). The derived levels' configurations, those of the ECO and of the
two-lane derivative, run late_stall as an extra bench, and ``scripts/eco_designs.py
--check`` fails if one does not. An extra bench counts for coverage and mutants, but the
bench item does not run it and a release run does not count it. The copy's own
configurations of the released levels, which ``make eco-bench`` and ``make eco-function``
run, do not run late_stall at all. In the coverage and mutant checks of runs/28 late_stall
passed at both two-lane levels and at both ECO levels.

dark_level has two parts. The first is the workload's sixteen lines at full drift with a
different DARK_OFFSET on each stage row, set before the first line and changed in line 7.
Each offset is 4c + r for a column c that two partitions hold, so the ramp lines (pixel
4c + r) meet it exactly in a halo column, with the pixels below it saturating to 0. The
offsets set and clear every bit from 11 to 4 of ``cfg_data``, and bits 15 to 12 carry
values that must be ignored. The second part is eleven lines back to back, with the spare
cycles inside each line so that beat 511 meets the next start of line. Every line writes
four new offsets, different from each other and from the line before, landing 100 to 300
cycles before the next start of line. Shifts of -0.5 to 2.5 columns, and later whole
columns, make the columns on either side of each partition boundary (254 to 257 at the
first) be read through both partitions' copies. Writes to 0x105, 0x181, 0x111, 0x001 and
0x201 must have no effect. A metrology reset in mid-line keeps the offsets, and a write at
the first access after it is used from the next line. A core reset in row 2 clears them,
with a write at the first access after it and a line start at edge E.

The run's figures come from the output lines of the first part only, which the case
marks in its line table (flag 0x10), because the back-to-back part is no sustained
workload. The testbench prints how early the flagged writes of each line landed and fails
if one landed more than 300 cycles before its start of line.

.. list-table:: Patched design, function checks in the copy (``--only``, 3 cores)
   :header-rows: 1

   * - figure or check
     - goal
     - result
   * - ``line_cycles``, first part
     - at most 576
     - 576
   * - ``output_latency_cycles``, first part
     - at most 20
     - 17
   * - mutants, partition
     - sign-off bars
     - 29 of 30, control 17 of 20
   * - mutants, top
     - sign-off bars
     - 28 of 30, control 14 of 20

Cases generated from a broken copy of the model fail on the patched design: without the
subtraction, without the saturation, with the offsets one line late, with row 0's offset on
every row, with subtraction at the row-buffer write ports, with raw halo pixels, with the
start-of-line beat reading the old copy, and with other data or address widths or the
wrong outcome of either reset. These were run on the two runs from which dark_level was
joined; on dark_level itself the offsets one line late and the subtraction off were run,
and both fail. One new control survivor at the top, ``row_writer.sv:122`` of the patched
file (the hold register's load enable stuck at 1 in partition 2), is answered by reading
the RTL, not by a proof or a run. The mutant reloads ``hold_a``, ``hold_b`` and
``hold_halo`` on every edge, not only at an accepted even beat, so it differs only where a
cycle without an accepted beat lies between an even beat and the odd beat that reads the
hold registers, and the pixels or the offset at the partition's pins change in that cycle.
Neither can change there while the partition sits behind the top:

- the lane distributor loads ``pix_lane_a``, ``pix_lane_b`` and ``pix_halo`` only when it
  accepts a beat, and the partition's port registers copy the pins on every edge, so in
  the gap the row writer sees the even beat's pixels again;
- the offset is picked by ``beat_count[8:7]``, which the even beat has advanced to an odd
  count, and a row boundary falls on a multiple of 128, an even count, so the gap selects
  the same row. After a start-of-line beat the gap reads the line copy, which that edge has
  loaded from the live value that the beat used.

The bench drives the partitions only through the top, so no run of this bench can tell the
mutant apart. A partition bench of its own, with a changing bus in such a gap, would; the
project has none.

What is not verified
====================

Surviving mutants
   Two of 30 and three of 20 control mutants survive in the partition's draw, and two of
   30 and five of 20 control mutants in the top's, all within the sign-off bars. Section
   Survivors and their answers gives the reason for each. In short, the tap-fetch row
   queue needs passes longer than a row, which only two lanes have, the slot-clear
   deadline of partitions 1 and 2 is hidden behind the result stations, the inverted
   port-B clock needs timed simulation, and the others can't be reached or change
   nothing at the pins.

Scan in the testbench
   The testbench ties ``test_mode`` and ``scan_en`` to 0. Scan mode is covered only by the
   scan shift checks of the placed partition and the placed top, which shift patterns
   but do not capture.

Interface clock skew
   The registers on either side of the partitions' pins differ by up to 206 ps at the
   slow corner on release 1.0.1's top, 305 ps with the dark-level ECO and 202 ps on release
   1.1.1's, against 100 ps (runs/26, ``signoff/pending``). Both tops balance their
   interface clocks on the routed database in their closure ECOs. The clock balancing
   trial of runs/08 (``make partition-balance-trial``) is measured at the placement
   estimate only. The balancing ECO of runs/09 (``make interface-balance-trial``) works
   on routed, extracted databases. It narrows the partition's port registers from 327 to
   100 ps, but both levels together measured 404 ps flat. Neither is part of the build.
   ``scripts/clock_entry.sh`` (runs/13) found why the two levels disagreed by about
   270 ps: the partition timed alone has its clock port driven by an sg13g2_buf_4 into
   the port's 258 fF, which the top's buf_8 does not reproduce.

Output latency with close last beats
   Where the last beats of two input lines are 512 cycles apart, which the line period
   allows, output L waits for output L-1 and leaves 58 cycles after its last input beat
   (the back-to-back part of dark_level; the same stimulus on the frozen design gives the
   same). The Interface Specification, section Output, states the 20-cycle latency for
   the case in which output L-1 has left, as the requirement's "without conflicts"
   allows. No run checks the latency in the conflicting case.

Boundary nets in the flat scripts
   ``flat_timing.sh`` and ``interface_skew.sh`` read the top's extraction, then each
   partition's with ``read_spef -path``. runs/09 reported that a flat session read in
   that way gave the net from the top's driver to a partition's first clock buffer no
   wire delay. On the rebuilt design (runs/10) it has its wire, 158/174 ps (early/late),
   and a stitched extraction, in which each net that crosses the boundary is one
   network, gave the same arrivals. The runs/09 observation, made on the balancing
   trial's copies, is not explained.
