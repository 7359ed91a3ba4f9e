Partition sign-off pass, top closure ECO and third top sign-off
===============================================================

Partition closure ECO from the committed scripts
------------------------------------------------

``make partition-eco`` ran from the routed base database of runs/04 with the scripts as
committed (commit 1df17a7): no pin swaps in setup repair, the ECO's diodes connected before
streaming, and a leaf buffer for every register that the tree builder left on a branch
net more than 300 um from its buffer. There were five such registers:
``u_tap_fetch.reader_token[3]``, ``u_phase_generator.last_shift[12]``,
``u_accumulator.result[16]``, ``u_row_writer.beat_count[7]`` (the 172 ps clock pin of
runs/06) and ``g_lane[0].u_lane.tap_enable``. 22 minutes on 8 threads.

=================================== ======== ======== =========== =========== ==========
stage (``eco:`` lines of the logs)  setup    TNS      hold slow   hold fast   slew/cap
=================================== ======== ======== =========== =========== ==========
routed, before the ECO              -0.191   -1.250   -0.106      -0.052      52 / 8
sizing, margin 0.3                  +0.300   0        -0.106      -0.052      2 / 2
hold repair                         +0.302   0        +0.180      +0.051      2 / 2
ECO routed, extracted               +0.090   0        +0.156      +0.019      0 / 0
=================================== ======== ======== =========== =========== ==========

The sizing pass after the ECO's route had nothing to do, since setup was met.

Partition sign-off
------------------

The whole run on that GDS (``build/signoff/tdi_partition``) passed every check except
slack and clocks, which failed only because their pending rows no longer covered a miss,
and record. With the two rows removed, a second whole run with ``--record``
(``--out build/signoff/tdi_partition.pass``) gave:

.. code-block:: text

   SIGNOFF PASS tdi_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.089564 hold_slack_ns=0.018841 power_mw=43.47 synth_cells=25687
            cell_area_um2=4.3615e+05 wire_length_um=1.6482e+06 timed_endpoints=15536

DRC ran the main decks; the kit's extra rules are left out above 10,000 cells, as at a
release. ``runs/signoff.csv`` holds these figures.

Top rebuilt on the ECO's views
------------------------------

The partition's three timing views and its abstract were written from the ECO's database,
one corner a session, and the top was built again from synthesis (about 25 minutes on
8 threads). The first sign-off run of that top failed structure, equiv and rtl: the new
scan-output buffering had moved each of ``scan_out[0..15]`` to a renamed net, and the
written netlist then read the port and the old net, which kept the port's name, as one
signal, a loop through each buffer. The buffering now keeps each port on its own net, and
buffers only the top's own chains (``scan_out[16..19]``); the partitions' scan outputs
keep the flow's port buffers. That run also showed two registers of the lane distributor
over their 300 fF limit at the slow corner (307.5 and 303.6 fF) despite a 10% capacitance
margin in the flow. It was stopped after those results.

Top closure ECO
---------------

``make top-eco`` extracts the routed top as sign-off does, sizes up each driver over its
capacitance or slew limit, reroutes the changed nets, and repeats once on a fresh
extraction before fill.

=================================== ======== ======== =========== =========== ==========
stage                               setup    TNS      hold slow   hold fast   slew/cap
=================================== ======== ======== =========== =========== ==========
routed, before the ECO              +0.376   0        +0.286      +0.079      0 / 2
round 1 routed, extracted           +0.375   0        +0.286      +0.079      0 / 1
round 2 routed, extracted           +0.375   0        +0.286      +0.079      0 / 0
=================================== ======== ======== =========== =========== ==========

Round 1 sized ``u_lane_distributor.pix_halo[45]`` and ``pix_halo[36]`` to
``sg13g2_sdfrbpq_2``; its reroute left ``pix_halo[47]`` at 320 fF, which round 2 sized.
A first version that tightened the single-drive flops' limit to 270 fF by
``set_max_capacitance`` on their pins had no effect (the report kept the Liberty limit),
and was replaced by the second round.

Top sign-off 3 and 4
--------------------

Sign-off 3, a whole run on the ECO's GDS with 8 cores, passed every check up to the layout
decks (slack, clocks, electrical's items, gatesim, rtl, ir, power and the rest); electrical
failed only because its pending row no longer covered a miss. It was stopped once the
decks had started, and started again as sign-off 4 with ``--record`` and with the top's
pending rows removed, since each of them (electrical, lvs, drc, levels, goals, record)
was then expected to pass or to be written.

Sign-off 4 (``build/signoff/marapi_tdi``, 8 cores, ``--record``):

.. code-block:: text

   PASS lock, size, design, structure, equiv, bench, crossings, gatesim, rtl, coverage
   PASS mutants      28 of 30 and 15 of 20 in control logic caught (survivors in doc/verification.rst)
   PASS placement, antenna, parasitics, grid, macros, routing, power, corners
   PASS electrical   19 of 19
   PASS slack        func slow setup +1.292 ns, hold +0.378 ns; fast hold +0.106 ns; typ hold +0.200 ns
   PASS clocks, constrained, exceptions, sdc
   PASS ir           0.05% on VDD and on VSS (at most 1%)
   PASS lvs          10 of 10; tdi_partition a black box, passed in its own run
   drc               main decks (back, front, wells) and five of six extra decks: 0 markers;
                     the sixth extra deck (latch-up rules, LU.*) still running after 3 h

The decks ran on one core each, four at a time. The main decks took 5, 6 and 16 minutes,
five of the extra decks 6, 9, 17, 30 and 93 minutes, and the latch-up deck had run over
three hours on one core (1 GB, no output yet) when this record was written. The run therefore has no
verdict yet; levels, goals and record come after drc. ``runs/signoff.csv`` gets the top's
row when a whole run with ``--record`` ends.

Earlier, a whole run on the previous top (built on the partition's views from before its
ECO) was started in a separate checkout to learn the decks' time. Its function, logic,
timing and layout checks passed; the well rules took 49 minutes and found nothing, and
three extra decks had run 78 minutes without ending, on a machine loaded with the
partition's ECO and sign-off, when it was stopped to free memory (5 to 10 GB a deck).

Project checks
--------------

``scripts/flat_timing.sh`` on both levels' sign-off extractions (partition from its passing
run, top from sign-off 3), about 5 minutes. The first attempt read the kit's cell Liberty,
which differs from the flow platform's copy that the flow and sign-off read, and timed the
partition's worst path 2% slower than the partition's own run (-0.095 ns setup, -0.012 ns
hold). With the platform's views, as now in the script:

.. code-block:: text

   flat: func  slow  worst setup +0.090 ns, worst hold +0.162 ns
   flat: shift slow  worst setup +6.141 ns, worst hold +0.162 ns
   flat: func  fast  worst setup +2.708 ns, worst hold +0.026 ns
   flat: shift fast  worst setup +7.620 ns, worst hold +0.026 ns
   FLAT PASS

The worst setup path is the partition's own (``u_accumulator.order_issue[0]`` to
``readout_pair[3]``, +0.090 ns in each copy), so the top's tree costs it nothing.

``scripts/interface_skew.sh`` (with the platform's views): the largest difference between
top and partition registers on one interface pin is 392 ps at the slow corner
(``u_partition_2/drift_offset[5]``: top register at 4,224 ps, partition register at
3,832 ps), against 100 ps; ``SKEW FAIL``. The interface registers of the four partitions
arrive between 3,832 and 4,345 ps. On some pins the top's register is the late one
(``drift_offset``, top at 4,224 ps), on others the partition's (``pix_lane_b[11]`` of
u_partition_1: top 3,975 ps, partition 4,343 ps), so moving a partition's clock pin as a
whole cannot close it: the registers at the ports need balancing inside both trees.
Sign-off's own clocks check, which holds port registers to their mean arrival, passed at
both levels.

``scripts/current_density.sh marapi_tdi`` on sign-off 3's ir currents: every layer within
its limit, worst Metal1 at 0.166 of it; ``CURRENT PASS``. TopMetal2 shows no current,
since the ir check feeds the grid at its TopMetal2 pins.

``scripts/scan_shift.sh marapi_tdi`` on the placed top: all 20 chains shift their patterns
through their traced lengths (16 partition chains of 622 to 623 flops, three top chains of
391 on clk, one of 202 on met_clk); ``SCANSHIFT PASS``. The same script with ``--bad``
breaks chain 16 and fails.
