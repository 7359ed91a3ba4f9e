==========================
marapi-tdi Release Notes
==========================

Releases 1.0.1 and 1.1.1
========================

Releases 1.0.1 and 1.1.1 are commit 07876c4. They mend two faults of the top level's RTL
that release 1.0 (098faa7) and release 1.1 (cb6426e) share, and release 1.0.1's top
balances its interface clocks on the routed database. Their builds are those of runs/25
and of the balancing ECO, and one sign-off run of 07876c4 judged every level (runs/26).

- A cut line freed the slot of an output that had not been kept. When line n-1 was found
  cut at the start of line n, line control cleared the busy bits of slots n-4 to n by
  number. Where one of those outputs had been lost to an overflow, or not kept because its
  line was priming, its slot still held the output eight lines earlier, which waited for the
  framer. A later line start kept a new output in that slot, and the waiting output left
  with wrong sums. Line control now holds the keep decisions of the last five line starts
  and clears only the slots of kept outputs (Specification, section Busy bits). The
  backpressure_long run now holds this case, and it fails on the earlier RTL at both lane
  settings.
- A metrology reset alone could commit a corrupted packet. Either reset pin cleared the
  FIFO's read side and the packet parser asynchronously, at any point of a clk cycle, while
  the registers that commit a packet take the core reset only and could take a mix of
  cleared and uncleared bits. The read side is now reset by ``rst_n`` and by the write
  side's reset through a two-flop synchronizer on clk, just after an edge, so a packet is
  committed whole or lost whole. ``met_ready`` rises one or two ``met_clk`` edges later
  after a reset (Interface Specification, section Handshake and crossing). No run at the
  ports can show the race, because zero-delay simulation clears every source in the same
  instant.

Only the top levels change. The partitions, their closure ECOs and the dark-level ECO are
built again from unchanged inputs and give the figures of releases 1.0 and 1.1 again. Each
top is laid out anew from synthesis. Release 1.0.1's top also gets a last closure round on
its own extraction (``flow/marapi_tdi/eco_last.tcl``), as the derivative's top has, since
the new layout left one buffer on a net to the partitions at 620 fF against its 600 fF
limit. The dark-level ECO's top step then sizes no cell.

The new layout of release 1.0.1's top widened its interface clock skew from 392 ps to
408 ps (426 ps with the ECO). The top's tree step delays each partition's clock pin until
the partition's registers meet the top's mean arrival, and left the four pins 262 ps apart
and three partitions' port registers up to 400 ps later than the top's interface
registers. Release 1.0.1's top now runs the derivative's routed balancing twice after its
closure ECO's second round (``flow/marapi_tdi/eco_balance.tcl``): the four partition clock
pins come to one arrival, and each top register at a partition data port to that arrival
plus the partition's latency at its ports, from a table written from the partition's final
database. Each pass repairs hold and reroutes its nets, and the last round then sizes
capacitance and places the fill. The skew is 206 ps, and 305 ps with the ECO, whose new
port registers on ``cfg_data[11:4]`` meet top registers that the frozen build had no reason
to balance. ``make signoff`` now starts the top's sign-off after the partition's, whose run
empties the folder that the top's LVS item reads.

Testbench after the release
---------------------------

Commit e8d3330 adds a twelfth run to the testbench, late_stall, which stalls the framer
inside the last quarter of an output line until the next keep decision of its slot. It
catches a fault of the output merger that freed a slot from beat 384 of its output line,
and that passed the eleven other runs at both lane settings; the fault is planted in every
sign-off run of the three-lane top (marapi-tdi Verification, section Planted fault). No RTL
or stage input changes, so the figures below stand. The ECO's and the derivative's levels,
whose twelfth run is dark_level, run late_stall as an extra bench, in their coverage and
mutant checks only (runs/28).

Sign-off state
--------------

One ``make signoff signoff-lanes2`` run in a clean clone of 07876c4, where the sign-off
command compares the locked limits, judged every level (runs/26).

.. list-table::
   :header-rows: 1

   * - level
     - verdict (runs/26)
   * - ``tdi_partition``
     - ``SIGNOFF PASS``, 30 passed
   * - ``marapi_tdi``
     - ``SIGNOFF OPEN``, 30 passed, open: drc (its ``tool:`` row)
   * - ``tdi_partition_eco``
     - ``SIGNOFF PASS``, 30 passed
   * - ``marapi_tdi_eco``
     - ``SIGNOFF OPEN``, 30 passed, open: drc (its ``tool:`` row)
   * - ``tdi_partition_lanes2``
     - ``SIGNOFF PASS``, 30 passed
   * - ``marapi_tdi_lanes2``
     - ``SIGNOFF OPEN``, 30 passed, open: drc (its ``tool:`` row)

.. list-table:: Top-level figures against the earlier releases
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.0.1
     - release 1.1
     - release 1.1.1
   * - top setup slack, slow
     - +0.327 ns
     - +0.244 ns
     - +0.701 ns
     - +0.630 ns
   * - top hold slack, fast
     - +0.079 ns
     - +0.053 ns
     - +0.045 ns
     - +0.039 ns
   * - flat timing, setup and hold
     - +0.090 ns, +0.026 ns
     - +0.090 ns, +0.022 ns
     - +0.078 ns, +0.056 ns
     - +0.078 ns, +0.056 ns
   * - through every instance's pins, setup and hold
     - +0.237 ns, +0.105 ns
     - +0.121 ns (``rst_n`` recovery into ``u_partition_3``), +0.158 ns
     - +0.447 ns, +0.217 ns
     - +0.426 ns (``rst_n`` recovery into ``u_partition_3``), +0.210 ns
   * - top cells, synthesis and final
     - 5,936, 8,430
     - 5,956, 8,702
     - 5,936, 8,856
     - 5,956, 8,759
   * - block cells, final
     - 130,870
     - 131,142
     - 105,336
     - 105,239
   * - interface clock skew, slow
     - 392 ps
     - 206 ps (305 ps with the ECO)
     - 219 ps
     - 202 ps
   * - block power at the workload
     - 195.64 mW with the ECO
     - 196.43 mW with the ECO
     - 178.87 mW
     - 178.86 mW

The ECO'd partition's change is as in release 1.0 (1,921 cells added, 333 removed, 14
resized, 8 moved, the same list of added instances as ``runs/eco_dark_level_instances.txt``).

Open
----

- No top is signed off. Each top's DRC item stops at the latch-up deck's time-out, its
  ``tool:`` row in ``signoff/pending``, as in releases 1.0 and 1.1. Every other deck ends
  with 0 markers, and the tiled check finds none at either level of either release.
- The interface clock skew, 206 ps (305 ps with the ECO) and 202 ps, misses its
  100 ps target, and the skew steps of ``make signoff`` and ``make signoff-lanes2`` fail on
  it. The partition's port registers spread 312 ps inside it, and the ECO's top registers
  of ``cfg_data[11:4]`` are not balanced (``signoff/pending``).
- The mutant survivors listed under releases 1.0 and 1.1 survive again, and the
  testbench's limits given in marapi-tdi Verification, section Testbench runs, stand.

Release 1.0
===========

Release 1.0.1 replaces release 1.0 (section Releases 1.0.1 and 1.1.1). Release 1.0 is
commit 098faa7. It holds the frozen design (RTL, constraints, flow and
closure ECOs of both levels), the dark-level ECO as a patch and a database script on the
frozen partition, the hand-off views of both (``make views`` and ``make eco-views``, whose
use is given in the Integration Notes), and the checks that the project runs. From this
commit ``make signoff`` built and judged every figure below (runs/19). The two commits
after it, 1fc2469 and 2591662, change only the order of that target's steps and the
records.

Release 1.0 is not signed off at the top. Both tops give ``SIGNOFF OPEN`` on the DRC item,
which the sign-off command cannot finish, and the interface clock skew misses its limit at
both (section Status below).

Sign-off state
--------------

One ``make -j3 signoff`` in a clean clone of 098faa7, with an empty build folder, built
and judged every level of the frozen design and of the dark-level ECO in 5 h 59 min
(runs/19).

.. list-table::
   :header-rows: 1

   * - level
     - verdict of that run
   * - ``tdi_partition``
     - ``SIGNOFF PASS``, 29 passed (also a ``--release`` run, runs/13)
   * - ``marapi_tdi``
     - ``SIGNOFF OPEN``, 29 passed, open: drc
   * - ``tdi_partition_eco``
     - ``SIGNOFF PASS``, 30 passed (also a ``--release`` run, runs/18)
   * - ``marapi_tdi_eco``
     - ``SIGNOFF OPEN``, 30 passed, open: drc

The target ends with ``signoff: failed: interface-skew eco-interface-skew``. Two items stay
open in ``signoff/pending`` at each top.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - state
   * - interface clock skew
     - 392 ps (391 ps on the ECO) against 100 ps, a design miss.
   * - DRC
     - A ``tool:`` row. The sign-off command runs the kit's latch-up deck (LU.c, LU.c1)
       flat on one core until its time-out, after the main decks and the other extra
       decks end with 0 markers. ``scripts/latchup_tiled.sh`` runs those two rules of the
       kit's deck in tiles and finds no marker at either level. It stands in for that
       item and is not sign-off.

The hand-off views of both designs were built in the same run. The dark-level ECO
(requirement 9) is a database ECO on the frozen partition. The top with it is the frozen
top on the ECO's abstract, with no top cell changed.

Targets and results of the frozen design
----------------------------------------

The figures of the frozen design come from the build of commit 2d04337 (RTL frozen at
350b753) and from the runs recorded in ``runs/``, named in the last column. The
clock-entry scripts of runs/14 were merged later with their switch off. A rebuild at
a97b006 gave the same closure-ECO figures and the same GDS content at both levels
(runs/13). Figures marked "flow" come from OpenROAD's own extraction, and the others from
``signoff run``, the bench or the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - target
     - specification
     - frozen design
     - run
   * - core clock, partition
     - 8.474 ns, 250 ps setup and 50 ps hold uncertainty, 5% OCV, slow, typical and
       fast corners
     - setup +0.090 ns, hold +0.019 ns (fast corner), both modes
     - partition sign-offs 6 and 7, release run (runs/13)
   * - core clock, top
     - as for the partition
     - setup +0.327 ns (``rst_n`` into the partitions), hold +0.079 ns (fast corner),
       both modes
     - top sign-off 8 (runs/13)
   * - flat timing
     - met across the hierarchy, one set of budgets for all four instances
     - setup +0.090 ns and hold +0.026 ns, both inside the partitions, both modes, slow
       and fast. Through every instance's pins at least +0.237 ns setup and +0.105 ns
       hold.
     - ``scripts/flat_timing.sh`` (runs/13)
   * - line period
     - at most 576 cycles at full drift
     - 576 cycles
     - bench workload run (``FIGURE line_cycles``)
   * - output latency
     - at most 20 cycles without conflicts
     - 17 cycles (16 with two lanes), 19 with lines back to back, and 58 where two lines'
       last beats are 512 cycles apart, which is a conflict (Interface Specification,
       section Output)
     - bench workload and back_to_back runs, ``make lanes2``, dark_level run of the ECO
       copy
   * - partition cells
     - at most 32,000
     - 25,687 at the flow's synthesis, 30,610 in the final database
     - partition sign-off 7 (size), ``scripts/cell_count.tcl`` (runs/11)
   * - top cells
     - at most 28,000
     - 5,936 besides the four partitions, 8,430 in the final database
     - top synthesis (flow), ``scripts/cell_count.tcl`` (runs/11)
   * - block cells, planned about 78,000
     - (estimate)
     - 130,870 in the final databases, because of the third lane, a logic-heavy
       partition, ties, repair buffers, tree and hold cells. 19,714 per partition at two
       lanes.
     - runs/11
   * - outline
     - about 2.5:1, long side south, outlines frozen
     - die 4,790.40 x 1,901.34 um (2.52:1), partition 1,150.08 x 1,630.44 um, both
       die-area goals met
     - floorplan, sign-offs 7 and 8 (goals)
   * - channels between partitions
     - at most 50 um
     - 40.32 um
     - floorplan
   * - static IR drop
     - 2.0% partition, 1.0% top
     - partition 0.107%, top 0.047%
     - partition sign-off 7, top sign-off 8 (ir)
   * - DC current density
     - kit limits
     - partition worst Metal1 at 0.27 of its limit, top worst Metal1 at 0.166
     - ``scripts/current_density.sh`` (runs/06, runs/07)
   * - routing
     - partition Metal1 to Metal5, top up to TopMetal1, grids on TopMetal1 and TopMetal2
     - as specified, 0 router markers and 0 antenna violations at both levels
     - sign-offs 7 and 8 (routing, antenna)
   * - DRC, LVS
     - clean, no waiver
     - Partition clean (main decks, the extra decks being left out above 10,000 cells,
       as at a release). Top LVS clean, main decks and five of the six extra decks 0
       markers, and the deck of LU.c and LU.c1 stopped at the 180-minute time-out. Those
       two rules in tiles give 0 markers at both levels.
     - partition sign-off 7, top sign-off 8 (runs/13), ``scripts/latchup_tiled.sh``
       (runs/08)
   * - interface clock skew
     - within 100 ps at slow
     - 392 ps. The partition clock pins are 203 ps apart, the port registers 312 ps
       inside each partition, and the top interface registers 290 ps. Three balancing
       attempts missed (runs/08, runs/09). The 270 ps gap that defeated them is the
       partition's own buf_4 clock driver when it is timed alone (runs/13).
     - ``scripts/interface_skew.sh``, ``scripts/clock_entry.sh`` (runs/13)
   * - power
     - (recorded)
     - 43.47 mW per partition at the workload, top 191.6 mW (macros, the partitions
       among them, 173.9 mW)
     - partition sign-off 7, top sign-off 6 (runs/09)

Dark-level ECO
--------------

The dark-level ECO's figures come from the ECO built by its make rules with the scripts of
commit 12882d3 on the frozen build above (runs/18), from the ECO's own logs and from its
sign-off runs. These are ``signoff run signoff/tdi_partition_eco.toml --record`` and
``--release`` and ``signoff run signoff/marapi_tdi_eco.toml --record``, run from a copy of
the patched copy's root against the same limits.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - target
     - specification
     - dark-level ECO
     - run
   * - function
     - frozen output with every offset at 0, and the cases of the specification's section
       Dark-level subtraction
     - The eleven frozen runs and dark_level pass on the patched copy, with
       ``line_cycles`` 576 and ``output_latency_cycles`` 17. Mutants 29 of 30 and control
       17 of 20 at the partition, 28 of 30 and control 14 of 20 at the top.
     - ECO sign-offs (bench, mutants), ``make eco-bench``
   * - core clock, partition
     - as frozen
     - setup +0.095 ns, hold +0.046 ns (fast corner), both modes
     - ECO sign-off and release run (runs/18)
   * - flat timing
     - as frozen
     - setup +0.095 ns and hold +0.046 ns, both inside the partitions. The worst recovery
       from ``rst_n`` is +0.193 ns (frozen registers). Both modes, slow and fast.
     - ``scripts/flat_timing.sh`` on the ECO (runs/18)
   * - slew, capacitance
     - kit limits
     - met at both levels
     - ECO sign-offs (electrical)
   * - power
     - (recorded)
     - 44.48 mW per partition at the workload (43.47 mW frozen)
     - ECO sign-off (power)
   * - outline, pins, pin order, macros
     - as frozen
     - as frozen ([frozen] check at both levels)
     - ECO sign-offs (frozen), ``eco/dark_level_report.tcl``
   * - routing, antennas, DRC, LVS
     - clean
     - Partition clean (main decks). Top LVS clean, main decks and five of the six extra
       decks 0 markers, and the latch-up deck stopped at the 180-minute time-out.
     - ECO sign-offs (routing, antenna, drc, lvs)
   * - core clock, top with the ECO partition
     - as frozen
     - setup +0.336 ns, hold +0.079 ns (fast corner), both modes, 195.64 mW. Not signed
       off, because of DRC, as the frozen top.
     - ``signoff run signoff/marapi_tdi_eco.toml`` in ``make signoff``: ``SIGNOFF OPEN``,
       30 passed, open: drc (runs/19). The same figures in the ``--record`` run of
       runs/18.
   * - scan
     - four chains
     - 648, 648, 648 and 649 flops, and every chain shifts its pattern
     - ``scripts/scan_shift.sh`` on the ECO'd partition (runs/18)
   * - interface clock skew
     - within 100 ps at slow
     - 391 ps (392 ps frozen)
     - ``scripts/interface_skew.sh`` on the ECO (runs/18, runs/19)
   * - change, partition
     - (goals of the ECO's configuration)
     - 1,921 cells added, 333 removed, 14 resized, 8 moved, 670 nets rerouted
     - ``eco/dark_level_report.tcl`` (runs/18)
   * - change, top
     - (goals)
     - None. The top's database is built again from its DEF on the ECO partition's
       abstract. It meets its timing and electrical limits with the ECO partition's views
       (setup +0.385 ns, hold +0.079 ns on the frozen top's extraction), so no cell is
       sized.
     - ``eco/dark_top_rebase.tcl``, ``eco/dark_top.tcl`` (runs/18)

Status
------

The following is closed in release 1.0.

- The specification and its review, the reference model, the whole RTL, and the testbench
  with eleven runs against the model.
- Coverage and mutants at both levels, with an answer for each survivor.
- Both levels placed, routed, streamed and through their closure ECOs.
- The partition's sign-off and release run, flat timing, current density and scan shift at
  both levels.
- The hand-off views of the frozen design (``make views``, runs/12), and CI.
- The dark-level change, settled in the specification with its RTL patch, tests and
  database script. The ECO'd partition is signed off (runs/17, runs/18).
- One ``make signoff`` from a clean clone, which ran every level of both designs to its
  verdict, with their views and own checks (runs/19).

The following stays open.

- The interface clock skew, 392 ps against 100 ps (``signoff/pending``). Four attempts
  missed. They were balancing at the tree step (runs/08), the balancing ECO on the routed
  partition and on both levels (runs/09), and a clock entry with a root buffer at each
  partition pin and an H-tree at the top (``CLOCK_ENTRY=1``, runs/14). The clock entry
  matched the four pins within 10 ps but left 270 ps at global routing, because the port
  registers' balance did not hold from the placement estimate. The 270 ps gap that
  defeated the ECO is explained in runs/13. The budgets hold with the measured skew
  (Specification, section Partition port budgets).
- The top's DRC item (``signoff/pending``, a ``tool:`` row). It was tried again with
  signoff 1.6d (runs/16). The extra rules ran again, and the run had no verdict after
  4 h 45 min. It was tried again in runs/18 (the release run, and the ECO top's run) and in
  runs/19 (both tops in ``make signoff``), and the latch-up deck stopped at the time-out
  again. The command counts the top's own cells (8,434) against the 10,000-cell bar above
  which it leaves the kit's extra rules out. It therefore runs them on a layout that holds
  all four partitions, and their latch-up deck runs flat on one core past the time-out.
  The tiled check stands in.
- The ECO top's DRC item (``signoff/pending``, ``marapi_tdi_eco:drc``, a ``tool:`` row with
  the frozen top's reason). With that row listed, the ECO top's sign-off gives
  ``SIGNOFF OPEN`` (runs/19).
- The interface skew on the ECO, 391 ps (runs/18, runs/19), for the same reason as the
  frozen design's.
- The release's own bars. Release 1.0 was made with both tops ``SIGNOFF OPEN`` and
  ``make signoff`` failing on the interface skew, as section Sign-off state says
  (runs/19). The clone of that run lay where the sign-off command finds no locked limits
  to compare, so its sign-off runs printed ``N/A lock``. ``signoff lock`` in the main
  checkout passed on the same limits files.
- The tops' release runs. Each gives ``SIGNOFF FAIL``, 30 passed, with only DRC failed on
  the latch-up deck's time-out, which a release run does not let stand open (frozen top
  runs/18, ECO top runs/19).

Release 1.1
===========

Release 1.1.1 replaces release 1.1 (section Releases 1.0.1 and 1.1.1). Release 1.1 is
commit cb6426e: the two-lane derivative, ``tdi_partition_lanes2`` placed
four times in ``marapi_tdi_lanes2``, built from the frozen RTL with the dark-level change
and two resampler lanes (Specification, section Two-lane derivative). From this commit,
in a clean clone with an empty build folder, ``make -j3 signoff-lanes2`` built both levels
from synthesis to GDS, judged them and ran the project's own checks in 4 h 6 min
(runs/24). Every figure below is that of the build recorded in runs/23, and that run gave
each of them again.

Release 1.1 is signed off at the partition and not at the top. The top gives
``SIGNOFF OPEN`` on its DRC item alone, which the sign-off command cannot finish, and the
interface clock skew misses its limit (section Open below).

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict of the release run (runs/24)
   * - ``tdi_partition_lanes2``
     - ``SIGNOFF PASS``, 30 passed (also a ``--release`` run)
   * - ``marapi_tdi_lanes2``
     - ``SIGNOFF OPEN``, 30 passed, open: drc, the ``tool:`` row
       ``marapi_tdi_lanes2:drc``. The ``--release`` run, which lets no row stand open,
       gives ``SIGNOFF FAIL`` on the same item

The target ends with ``signoff-lanes2: failed: lanes2-interface-skew``. Flat timing
passes in both modes at both corners, with one set of port budgets for all four
instances: setup +0.078 ns, hold +0.056 ns, and ``rst_n`` recovery into the four
instances +0.447, +0.698, +0.513 and +0.478 ns at the slow corner. The views build
(``make lanes2-views``, 48 files). Current density, scan shift and the tiled latch-up
check pass at both levels, and release 1.0 is unchanged (``make release-unchanged``).

Against release 1.0 with its dark-level ECO
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 with the ECO
     - release 1.1
     - saved
   * - partition cells at synthesis
     - 26,148
     - 20,455
     - 5,693 (21.8%)
   * - partition area
     - 1,150.08 x 1,630.44 um
     - 1,100.16 x 1,596.42 um
     - 6.3%
   * - die area
     - 4,790.40 x 1,901.34 um
     - 4,590.72 x 1,867.32 um
     - 5.9%
   * - power per partition at the workload
     - 44.475 mW
     - 40.09 mW
     - 4.38 mW (9.9%)
   * - power of the block at the workload
     - 195.64 mW
     - 178.87 mW
     - 16.77 mW (8.6%)

Mutant survivors
----------------

The mutant checks of both levels pass, with three survivors in the partition and four at
the top that the locked bench cannot catch. They cannot stand as pending rows, since the
sign-off command fails a pending row under which nothing fails.

- Partition, 17: ``tap_fetch.sv:153``, bit 4 of the constant 0 inverted. It needs a pass
  that starts at a shift of -16 columns, and the phase generator saturates every shift at
  14.
- Partition, 100: ``reset_sync.sv:14``, stage1 stuck at 1. It releases the partition's core
  reset one edge early, while every partition input is still idle behind the top's own
  synchronizer.
- Partition, 104: ``phase_generator.sv:156``, ``state == BUILD_COPY`` stuck at 1. It changes
  the copy only after a line start that cuts the line, and the rows built from it then
  belong to the priming line, whose sums are never kept.
- Top, 19: ``sram_acc_bank.sv:16``, port B clock of partition 2's accumulator bank 1
  inverted. In a zero-delay simulation it shows only when port B of that bank reads
  different words in consecutive cycles, which no run makes; otherwise only in timed
  simulation or static timing.
- Top, 106: ``tap_fetch.sv:149``, ``!reader_active`` stuck at 1 in ``reader_start``. It is
  covered by ``!phase_active``, because the phase reader, 16 columns ahead of the lanes,
  ends its pass after the couple reader, 32 columns ahead.
- Top, 109: ``row_writer.sv:122``, ``hold_b`` loaded in every cycle. It changes nothing seen
  at the top, because the lane distributor holds its pixels between beats and a row's dark
  offset is fixed for the line.
- Top, 113: ``tap_fetch.sv:162``, ``select_last`` stuck at 0 in ``reader_abort``. It removes
  the abort of a pass, which two lanes never use, because the last group of a pass needs
  every couple up to the pass's end couple.

Open
----

- The interface clock skew, 219 ps against 100 ps after the routed balancing pass, a
  listed miss (runs/23). The routed pass only resizes the cells that
  the clock step placed, and could not move the partition clock pins the 175 ps to their
  common arrival.
- The top's DRC item, a ``tool:`` row (``marapi_tdi_lanes2:drc``): the sign-off command
  counts the top's own 8,860 cells against its 10,000-cell bar, runs the kit's extra rules
  on the whole layout, and their latch-up deck stops at the time-out, in runs/23 and again
  in the release run (runs/24). Every other deck ended with 0 markers, and the tiled check
  finds none at either level. It stands in for that item and is not sign-off.
