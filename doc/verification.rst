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

The testbench has ten runs, selected by ``+test=NAME``. Each run checks the exact set of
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
       prints the bench figures ``line_cycles`` and ``output_latency_cycles``.
   * - nodrift
     - Lines without drift, with one-cycle gaps inside two of them. No status may be set.
   * - extremes
     - Drift samples beyond every clamp (shift, yaw and magnification at their extremes),
       ``sts_clamped`` set and cleared by CLEAR writes.
   * - backpressure400
     - ``out_ready`` low for 400 cycles twice, and random framer stalls of one to three
       cycles. No line may be lost.
   * - backpressure_long
     - ``out_ready`` low for five line periods. The exact lines lost, ``sts_overflow``
       and its clear are checked.
   * - midline_writes
     - Drift samples and register writes in the middle of lines and rows, a slope
       reversal, ROW_ENABLE changes, writes to unused addresses, reserved packet types and
       aborted packets, with random framer stalls.
   * - core_reset
     - A core reset in row 1 with a drift packet cut after two words, beats without a
       start of line after it, a short reset pulse between lines, and an ``in_sol`` beat
       and a packet in the first cycle after each reset.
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

The workload run of ``signoff run --only design,bench`` at commit d62d887 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``line_cycles``
     - at most 576
     - 576
   * - ``output_latency_cycles``
     - at most 20
     - 17

Reference model and cases
=========================

The reference model (``model/tdi_model.py``) computes the output lines of a run from the
rules of the specification: resampling, accumulation, slots, priming and cut lines,
overflow and the drift and register generations. ``model/gen_cases.py`` defines the ten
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

``make function`` runs the sign-off command with lock, design rules, bench, coverage and
mutants at both levels. The partition is tested through the top-level testbench.

.. list-table:: Function checks, 4 cores
   :header-rows: 1
   :widths: 18 46 36

   * - level
     - mutants caught (all, control)
     - result
   * - ``tdi_partition``
     - 28 of 30, 17 of 20
     - passed, 163 s
   * - ``marapi_tdi``
     - 28 of 30, 15 of 20 at three lanes
     - passed, 526 s

Coverage passes at both levels, with at least 90% of lines and 90% of branches covered.

Other lane setting
==================

``make lanes2`` builds the testbench with the define ``TDI_LANES2`` (two resampler lanes)
and runs the workload. It passes, with ``output_latency_cycles`` 16 and ``line_cycles``
576.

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

What is not verified
====================

Surviving mutants
   At the top (the 526 s run), two of the 30 mutants and five of the 20 control mutants
   survive. The whole top run of runs/07 left seven of the same kinds (all 19 and 24,
   control 96, 99, 103, 104 and 107):

   - Three in the tap fetch, on the row-queue paths and the abort of a pass. No legal
     input reaches them, because row ends are at least 128 cycles apart.
   - Two in the slot-clear deadline counter. The deadline never binds in the runs,
     because port B always has room for the clear.
   - An inverted port-B clock of one accumulator bank. A zero-delay simulation cannot see
     it.
   - A changed constant in the three-lane pair assembler, at the test that holds back the
     dummy pair of the last group. No run shows a difference, and it is not yet
     analysed.

   An earlier draw also left a result-station mutant that only delays a beat by one
   cycle, which no check of the testbench can see.

   The partition's passing run (runs/07) leaves 3 of 30 and 3 of 20 control mutants
   (2 more proved equivalent). Each was read against the RTL; none is proven unreachable:

   - ``tap_fetch.sv:153``, a bit of the constant 0 in ``start_couple`` inverted. The
     constant is taken only when ``start_position`` is negative, that is for a first
     shift of -16, the most negative 5-bit value. No run starts a pass at that shift.
   - ``tap_fetch.sv:353``, ``group_step`` without reset. It is loaded with every group
     and read with ``group_valid``, which follows a load, so its reset value is not seen.
   - ``accumulator.sv:323``, the pass counter never counting down. The clear then counts
     as urgent more often and takes port B earlier; results stay right, and the testbench
     checks results, not the order of port B's use.
   - ``accumulator.sv:392``, the second readout word allowed before the completing slot's
     writes have passed it. No run lets the readout catch up with a slot that is still
     being written; this is a gap in the stimulus.
   - ``reset_sync.sv:14``, the first stage stuck at 1, which releases the partition's
     reset one edge early. The testbench does not check that a beat at edge E-1 is
     dropped (see Reset edge below).
   - ``phase_generator.sv:156``, the copy of the shadow made at every step of row 0's
     build, not only in the copy state. It copies the same values unless the shadow
     changes while row 0 is built, which no run does.

Status timing
   The testbench allows 200 cycles for a status pin to follow its event, so the exact
   cycle given in the Interface Specification, section Registers, is not checked.

Reset edge
   The testbench checks that a beat sampled at edge E is accepted, but not that a beat
   sampled at edge E-1 is dropped.

Scan in the testbench
   The testbench ties ``test_mode`` and ``scan_en`` to 0. Scan mode is covered only by the
   scan shift checks of the placed partition and the placed top, which shift patterns
   but do not capture.

Interface clock skew
   The registers on either side of the partitions' pins differ by up to 392 ps at the
   slow corner, against 100 ps (see above and ``signoff/pending``). The clock balancing
   trial of runs/08 (``make partition-balance-trial``) is measured at the placement
   estimate only. The balancing ECO of runs/09 (``make interface-balance-trial``) works
   on routed, extracted databases. It narrows the partition's port registers from 327 to
   100 ps, but both levels together measured 404 ps flat. Neither is part of the build.

Boundary nets in the flat scripts
   ``flat_timing.sh`` and ``interface_skew.sh`` read the top's extraction, then each
   partition's with ``read_spef -path``. runs/09 reported that a flat session read in
   that way gave the net from the top's driver to a partition's first clock buffer no
   wire delay. On the rebuilt design (runs/10) it has its wire, 158/174 ps (early/late),
   and a stitched extraction, in which each net that crosses the boundary is one
   network, gave the same arrivals. The runs/09 observation, made on the balancing
   trial's copies, is not explained.
