make signoff from a clean clone: the frozen design and the dark-level ECO
==========================================================================

The build machine was new for this round, and its build folder was empty. A clean
clone of commit 098faa7, with an empty build folder, ran ``make -j3 signoff FLOW_THREADS=6
JOBS=6`` from 20:39: every level of the frozen design, the dark-level ECO on it, their
sign-offs and the project's own checks. Commit 098faa7 changed only ``make signoff`` itself
against the commit of runs/18: a step whose sign-off ends in ``SIGNOFF OPEN`` gets the status
``open``, and a step that passed or is open at the same clean commit is kept when the target
starts again. Commit 1fc2469 then put the steps in longest-path order; the clone ran the
older order.

The clone lay where the sign-off command finds no locked limits to compare, so each
sign-off run in it printed ``N/A lock``. ``signoff lock`` in the main
checkout at the same limits files gave ``LOCK PASS`` (0 of 2 locked files missing or
changed).

Steps
-----

From ``build/signoff/steps`` and the target's log:

.. code-block:: text

   eco-source                     20:39 to 20:39  pass
   fourstate                      20:39 to 20:39  pass
   partition-flow                 20:39 to 21:22  pass
   partition-latchup              21:22 to 21:27  pass
   partition-signoff              21:22 to 21:32  pass
   partition-current              21:32 to 21:33  pass
   top-flow                       21:22 to 21:37  pass
   top-scan-shift                 21:37 to 21:39  pass
   top-latchup                    21:39 to 21:48  pass
   partition-dark-eco             21:27 to 22:17  pass
   partition-dark-eco-scan-shift  22:17 to 22:18  pass
   top-dark-eco                   22:18 to 22:21  pass
   partition-dark-eco-signoff     22:17 to 22:28  pass
   top-signoff                    21:37 to 00:45  open
   views                          00:45 to 00:46  pass
   top-current                    00:46 to 00:46  pass
   interface-skew                 00:46 to 00:47  fail
   flat-timing                    00:45 to 00:48  pass
   top-dark-eco-signoff           22:28 to 01:35  open
   eco-interface-skew             01:35 to 01:35  fail
   eco-views                      01:35 to 01:35  pass
   eco-flat-timing                01:35 to 01:38  pass

   signoff: failed: interface-skew eco-interface-skew

Figures
-------

Partition, frozen (``signoff run signoff/tdi_partition.toml -j 6``):

.. code-block:: text

   figures: bench_line_cycles=576 bench_output_latency_cycles=17 synth_cells=25687
            power_mw=43.47 period_ns=8.474 setup_slack_ns=0.089564 hold_slack_ns=0.018841
            timed_endpoints=15536 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tdi_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

These are the figures of runs/13 to the last digit. The partition's closure ECO reported
setup +0.090 ns and hold +0.019 ns on its own extraction, and the top's +0.375 ns and
+0.079 ns, as in runs/10.

Partition with the dark-level ECO (``signoff run signoff/tdi_partition_eco.toml -j 6``, from
the patched copy's root ``build/eco/src``):

.. code-block:: text

   eco: 1921 added, 333 removed, 14 resized, 8 moved, 670 nets rerouted, 1912 new nets routed
   eco: eco        slow setup   0.095 ns  tns    0.000 ns  hold   0.214 ns
   eco: eco        fast setup   2.604 ns  tns    0.000 ns  hold   0.046 ns
   figures: bench_line_cycles=576 bench_output_latency_cycles=17 synth_cells=26148
            power_mw=44.475 setup_slack_ns=0.095373 hold_slack_ns=0.045893
   SIGNOFF PASS tdi_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO's list of added instances is the same, line for line, as the committed
``runs/eco_dark_level_instances.txt``, and every figure is that of runs/18. The top with the
ECO'd partition met with no change, setup +0.385 ns and hold +0.079 ns, as in runs/18.

Every step had ended at 01:38, 5 h 59 min after the start. Each level of the frozen
design and of the ECO gave its verdict. The target failed on the two interface skew steps
alone, the miss that ``signoff/pending`` lists; both tops are ``open``, on the DRC item
alone, the ``tool:`` rows of ``signoff/pending``.

Tops
----

Frozen top (``signoff run signoff/marapi_tdi.toml -j 6``, 21:37 to 00:45):

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 11255 s
         error run: klayout had not finished after 180 minutes ...; see .../drc/extra4.log
         [open: tool: ...]
   figures: ... power_mw=191.63 setup_slack_ns=0.32691 hold_slack_ns=0.078577
            timed_endpoints=8736 exceptions=10 excepted_endpoints=563
   SIGNOFF OPEN marapi_tdi (not signed off): 29 passed; open: drc; not applicable: lock,
            frozen, rebuilt, faults

Top with the ECO'd partition (``signoff run signoff/marapi_tdi_eco.toml -j 6``, from
``build/eco/src``, 22:28 to 01:35), the first whole run with its ``marapi_tdi_eco:drc`` row
listed:

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 11211 s
   figures: ... power_mw=195.64 setup_slack_ns=0.33608 hold_slack_ns=0.078577
            timed_endpoints=8800 exceptions=10
   SIGNOFF OPEN marapi_tdi_eco (not signed off): 30 passed; open: drc; not applicable: lock,
            rebuilt, faults

Both are the figures of sign-off 8 (runs/13) and of the ECO top's run of runs/18. Each top's
DRC is the frozen row tried again with signoff 1.6d: the kit's latch-up deck, run flat on one
core, stopped at the 180-minute time-out again, and the other decks ended with 0 markers.
The tiled latch-up check found 0 markers at both levels of the frozen design in this run
(``partition-latchup``, ``top-latchup``).

Own checks
----------

.. code-block:: text

   flat timing, frozen    slow setup +0.090 ns, fast hold +0.026 ns (func and shift)  FLAT PASS
   flat timing, ECO       slow setup +0.095 ns, fast hold +0.046 ns (func and shift)  FLAT PASS
   interface skew, frozen 392 ps at u_partition_2/drift_offset[5]                     SKEW FAIL
   interface skew, ECO    391 ps at u_partition_1/res_data[14]                        SKEW FAIL
   views                  37 files in build/views/frozen, 48 in build/views/eco
   scan shift             every chain of the top and of the ECO'd partition           SCANSHIFT PASS
   current density        partition and top                                           CURRENT PASS
   latch-up, tiled        0 markers, partition and top                                LATCHUP PASS
   four-state             every control output known; the bad case fails             FOURSTATE PASS

The flat timing and skew figures are those of runs/13 and runs/18.

Release run of the ECO top
--------------------------

``signoff run signoff/marapi_tdi_eco.toml -j 4 --release``, from the clone's
``build/eco/src`` with an ``--out`` of its own, beside ``make signoff`` (22:35 to 01:42):

.. code-block:: text

   ERROR drc  2 of 3 items passed, 11151 s
         error run: klayout had not finished after 180 minutes ...; see .../drc/extra4.log
         [open: tool: ...]
   figures: ... power_mw=195.64 ...
   SIGNOFF FAIL marapi_tdi_eco (not signed off): 30 passed; failed: drc; not applicable:
            lock, rebuilt, ...

As with the frozen top's release run (runs/18), a release run lets no row stand open, so
the DRC item fails on the latch-up deck's time-out and every other check passes.

Release
-------

Commit 098faa7 is tagged ``v1.0``. The README gives the release note and says that neither
top is signed off.

