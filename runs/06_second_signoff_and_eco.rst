Second sign-off runs, closure ECO round 2 and flat timing
=========================================================

Partition before the ECO
------------------------

The routed partition of runs/04, with the reserved ``cfg_data`` bits listed and the extra
DRC decks left out, reached a verdict (``SIGNOFF FAIL``): 23 checks passed, among them
drc, lvs, gatesim, equiv, rtl, ir (0.11%) and power (43.4 mW). Still failing: slack
(setup -0.191 ns, hold -0.106 ns), electrical and clocks, each on the pending list, and
record, which had no row yet. ``runs/signoff.csv`` now holds the partition's figures.

Closure ECO, second round
-------------------------

The first round had buffered antenna-diode fanout (runs/05). The second sizes drivers
instead of running repair_design, bars ``sg13g2_buf_1`` from the ECO's repairs, repairs
setup by sizing first with a 0.3 ns margin, gives the far clock pin its own leaf buffer,
and sizes once more on a fresh extraction after the ECO's route. 36 minutes on 6 threads.

=================================== ======== ======== =========== =========== ==========
stage                               setup    TNS      hold slow   hold fast   slew/cap
=================================== ======== ======== =========== =========== ==========
routed, before the ECO              -0.191   -1.250   -0.106      -0.052      52 / 8
sizing, margin 0.3                  +0.300   0        -0.106      -0.052      2 / 2
hold repair                         +0.302   0        +0.180      +0.052      2 / 2
ECO routed, extracted               -0.022   -0.022   +0.174      +0.046      0 / 0
after the resize-only pass          -0.019   -0.019   +0.174      +0.046      0 / 0
=================================== ======== ======== =========== =========== ==========

Sign-off on that database agrees (``--out build/signoff/tdi_partition.eco``):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.019208 ns, g_lane[0].u_lane.product_first[0] to
        g_lane[0].u_lane.out_value[0]/D; 1 of 5238 endpoints miss
   fail slew/func/typ_1p20V_25C: 172.47 ps (at most 150), u_row_writer.beat_count[7]/CLK

Electrical, hold, drc, lvs, gatesim, equiv, rtl and every other check pass (25 checks):
the run's verdict was ``SIGNOFF FAIL`` only because the electrical row was still on the
pending list and ``runs/signoff.csv`` held the figures of the run before the ECO. Both are
corrected (the record was renewed with ``--record`` on size, slack, placement, bench, power
and routing), so the open items of the partition are slack and clocks alone. The scripts were changed after this run (pin swaps are no longer
allowed in the ECO's setup repair, and the ECO's new diodes are connected to the supplies
before streaming), so ``make partition-eco`` will not repeat it to the picosecond.

Top
---

The top rebuilt after the partitions took the reset pin passed structure and crossings
with the new entries, slack in every mode at every corner, gatesim, ir and every other
check reached, except electrical (4 capacitance misses by at most 6 fF, ``scan_out[16..19]``
without port buffers) and lvs, which needs a partition run with drc and lvs passing on the
same GDS. The kit's extra DRC decks run at the top, whose own cells number under 10,000,
and had not finished after an hour, so the run had no verdict when this record was written.

Flat timing
-----------

``scripts/flat_timing.sh`` linked the top's and the partition's final netlists with their
sign-off extractions (each partition instance from the partition's own) and timed both
modes at both corners. The first attempt read the port budgets against ideal clocks and
took clock-delay buffers named ``u_partition_*`` for partitions; both were fixed.

.. code-block:: text

   flat: worst setup slack -0.317 ns, worst hold slack -0.144 ns     (func, slow)
   u_partition_0/g_lane[1].u_lane.out_value[9] -> u_partition_0/g_acc_bank[0].u_acc_bank.u_macro  -0.317
   u_partition_0/u_phase_generator.write_data[4] -> u_partition_0/u_phase_table.u_macro           -0.144 (hold)
   rst_n -> port                                                                                 +0.025

Every failing path lies inside a partition, on the paths that the partition's own run
reports before its ECO; every top and interface path met. The flat run has not been
repeated on the ECO's partition.
