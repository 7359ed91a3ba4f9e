Release 1.1: make signoff-lanes2 from a clean clone
===================================================

A clean clone of commit cb6426e, beside the project's locked files so that each sign-off
run compares them (``lock`` passed in both), with an empty build folder, ran
``make -j3 JOBS=8 FLOW_THREADS=8 signoff-lanes2`` from 20:32: both levels of the two-lane
derivative from synthesis to GDS with their closure ECOs, the sign-off command at each
level, the views and the project's own checks. ``signoff lock`` in the clone gave ``LOCK
PASS`` (0 of 56 locked files missing or changed) before the start.

Steps
-----

From ``build/signoff/steps`` and the target's log (every step at commit cb6426e):

.. code-block:: text

   lanes2-release-unchanged       20:32 to 20:32  pass
   lanes2-partition-flow          20:32 to 21:06  pass
   lanes2-partition-scan-shift    21:06 to 21:06  pass
   lanes2-partition-latchup       21:06 to 21:11  pass
   lanes2-checks                  21:11 to 21:11  pass
   lanes2-partition-signoff       21:06 to 21:14  pass
   lanes2-partition-current       21:14 to 21:14  pass
   lanes2-top-flow                21:06 to 21:28  pass
   lanes2-top-scan-shift          21:28 to 21:30  pass
   lanes2-top-latchup             21:29 to 21:37  pass
   lanes2-top-signoff             21:28 to 00:36  open
   lanes2-views                   00:36 to 00:36  pass
   lanes2-top-current             00:36 to 00:36  pass
   lanes2-interface-skew          00:36 to 00:36  fail
   lanes2-flat-timing             00:36 to 00:38  pass

   signoff-lanes2: failed: lanes2-interface-skew
   real 245m59.738s

Every step had ended at 00:38, 4 h 6 min after the start. Both levels gave their
verdicts. The target failed on the interface skew step alone, the listed miss of release
1.1, as release 1.0's ``make signoff`` failed on its skew steps (runs/19).

The closure ECOs repeated the build of runs/23 exactly at 8 threads: the ECO logs' slack
lines are the same to the picosecond, and the views' Liberty, LEF, netlists and
constraints have the same digests as those of runs/23. The GDS files and the parasitics
differ only in the date that each holds.

Partition
---------

``signoff run signoff/tdi_partition_lanes2.toml -j 8``, 21:06 to 21:14:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=576 bench_output_latency_cycles=16 synth_cells=20455
            die_area_um2=1.7563e+06 ... power_mw=40.092 period_ns=8.474
            setup_slack_ns=0.07796 hold_slack_ns=0.05552 timed_endpoints=14162 exceptions=4
   SIGNOFF PASS tdi_partition_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant item passed with the three survivors that the Release Notes list (17, 100,
104). A ``--release`` run beside the target, with an ``--out`` of its own (21:17 to
21:28, ``-j 4``), gave ``SIGNOFF PASS tdi_partition_lanes2: 30 passed`` with the same
figures.

Top
---

``signoff run signoff/marapi_tdi_lanes2.toml -j 8``, 21:28 to 00:36, the first run with
the ``marapi_tdi_lanes2:drc`` row listed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 603 s
   OPEN  drc          2 of 3 items passed, 11224 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every
           time-out); see .../drc/extra4.log [open: tool: the reason of marapi_tdi:drc, ...]
           note: decks.extra_rules = false holds only over 10,000 cells, and this design has
           8,860: the extra rules were run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=576 bench_output_latency_cycles=16 synth_cells=5936
            die_area_um2=8.5723e+06 ... power_mw=178.87 period_ns=8.474
            setup_slack_ns=0.70092 hold_slack_ns=0.045304 timed_endpoints=8800 exceptions=10
            excepted_endpoints=563
   SIGNOFF OPEN marapi_tdi_lanes2 (not signed off): 30 passed; open: drc; not applicable:
            frozen, rebuilt, faults

The row was tried again in this run: the kit's latch-up deck (extra deck 4), run flat on
one core, stopped at the 180-minute time-out again. The main decks, the wells check and
extra decks 0, 1, 2, 3 and 5 ended with 0 markers (``drc/*.lyrdb``). The ``--release`` run beside it (21:32 to 00:40, ``-j 4``)
lets no row stand open, and gave ``SIGNOFF FAIL marapi_tdi_lanes2: 30 passed; failed: drc``
on the same time-out. A longer time-out (``patience = 3``, 9 hours for the deck) was not
tried: release 1.0's sign-off 5 ran the same deck for 5.3 hours without an end (runs/08),
and 9 hours is longer than a working session, which ends every run.

Own checks
----------

.. code-block:: text

   flat timing             func, slow: setup +0.078 ns   func, fast: hold +0.056 ns
                           shift, slow: setup +6.153 ns  shift, fast: hold +0.056 ns      FLAT PASS
   rst_n recovery, slow    u_partition_0 +0.447, _1 +0.698, _2 +0.513, _3 +0.478 ns
   interface skew          219 ps at u_partition_3/res_data[15] (top 2780..2895 ps,
                           partition 3000 ps)                                          SKEW FAIL
   views                   48 files in build/views/lanes2; clk latency with the partitions'
                           trees, slow 1.77 to 3.17 ns, typ 1.21 to 2.18, fast 0.89 to 1.63
   current density         worst Metal1 at 0.334 (partition) and 0.161 (top) of its limit
                                                                                       CURRENT PASS
   scan shift              4 chains of the partition, 20 of the top                     SCANSHIFT PASS
   latch-up, tiled         0 markers (LU.c, LU.c1), partition and top                   LATCHUP PASS
   partition checks        constraints, floorplan and scan chains: 0 failures
   release unchanged       release 1.0's stage hashes and rows                          RELEASE UNCHANGED PASS

The views' partition Liberty files hold each corner's own delays: ``res_data[15]``'s
clock-to-output table starts at 1.167 ns in the fast view, 1.628 ns in the typical one and
2.434 ns in the slow one, since each view is written in a session of its own.

Against the README
------------------

Every figure of the README's release 1.1 column is that of this run: partition setup
+0.078 ns and hold +0.056 ns; top setup +0.701 ns and hold +0.045 ns; flat timing and
``rst_n`` recovery as above; 576 cycles a line and an output latency of 16 cycles; 20,455
partition cells at synthesis and 24,120 final; 5,936 top cells at synthesis and 8,856
final; die 4,590.72 x 1,867.32 um and partition 1,100.16 x 1,596.42 um (both goals
passed); IR drop 0.138% and 0.048%; current density 0.334 and 0.161; 0 router markers at
both levels; 219 ps of interface skew; 1.77 to 3.17 ns of insertion delay at slow; 40.09 mW
a partition and 178.87 mW for the block. The verdicts are those that the README expected:
``SIGNOFF PASS`` for the partition and ``SIGNOFF OPEN`` for the top, on its DRC ``tool:``
row alone.

The other ``tool:`` rows
------------------------

``marapi_tdi:drc`` and ``marapi_tdi_eco:drc``, release 1.0's, were not run again in this
session. They were last tried with the same sign-off command, 1.6d, in runs/16 and runs/19,
and the same deck stopped at the same time-out on the two-lane top in this run. A new try
needs release 1.0's top built again and about three hours of sign-off, which did not fit
beside the release run.

Release
-------

Commit cb6426e is release 1.1. It is signed off at the partition
(``SIGNOFF PASS``) and not at the top (``SIGNOFF OPEN`` on the DRC ``tool:`` row); the
interface clock skew of 219 ps is a listed miss.

CI
--

``.ci/run`` on a clean clone of 3a48bc3, the commit that records this run, with an empty
``HOME`` and ``CI_JOBS=8``, passed in 10 min 58 s. Each of its bad cases failed, as it
must.
