Release 1.0.1's tops: interface clock balancing, and whole sign-off runs of every level
=========================================================================================

The new layout of release 1.0.1's top (runs/25) widened its interface clock skew from
392 ps to 408 ps, and 426 ps with the dark-level ECO, and no top had a whole sign-off run
on the commit that names the release. This record gives the balancing ECO on the routed
top and one ``make signoff signoff-lanes2`` run of every level on the release commit.
The machine was the one of runs/25, and its build folder held that session's builds.

The cause
---------

``scripts/interface_skew.sh`` on runs/25's sign-off extractions of the frozen top:

.. code-block:: text

   u_partition_0 clock pin driven at 2132 ps; partition registers 4017..4329 ps, top registers 3916..4079 ps
   u_partition_1 clock pin driven at 2125 ps; partition registers 3995..4307 ps, top registers 3917..4044 ps
   u_partition_2 clock pin driven at 1870 ps; partition registers 3741..4053 ps, top registers 3889..4044 ps
   u_partition_3 clock pin driven at 2029 ps; partition registers 3913..4225 ps, top registers 3919..4057 ps
   largest top to partition difference 408 ps at u_partition_0/res_ready (top 3917..3996 ps, partition 4038..4325 ps)

The top's tree step delays each partition's clock pin by buffers until the partition's
registers meet the top's mean arrival (``flow/marapi_tdi/clock.tcl``). The four pins
ended 262 ps apart, and three partitions' port registers came up to 400 ps later than the
top's interface registers, which nothing in the flow then moved.

The change
----------

Commit c7fd967 gives release 1.0.1's top the derivative's routed balancing
(``scripts/clock_balance_top.tcl``, unchanged), in ``flow/marapi_tdi/eco_balance.tcl``,
run twice after the closure ECO's second round and before its last round. The first pass
times on the second round's extraction: it delays the four partition clock pins to one
arrival, and each top register at a partition data port to that arrival plus the
partition's latency at the ports it talks to, midway between the port's earliest and
latest register. The latency comes from a table that ``flow/marapi_tdi/port_latency.tcl``
writes from the partition's final database at the slow corner, in
``build/tdi_partition/port_latency``, so the views that the top reads stay as they are
(121 ports, 1852 to 2162 ps). The second pass times on the first one's extraction, keeps
its common arrival and resizes or adds cells. Each pass repairs hold at both corners and
reroutes the nets that changed. The last round (``eco_last.tcl``) then sizes capacitance
on the second pass's extraction and places the fill, and the dark-level ECO's top step
times on that last extraction (``eco/eco.mk``; before, it took the extraction of the
second round). The derivative's stage hashes do not take in the new files.

From ``build/marapi_tdi/eco_balance_1.log``, ``eco_balance_2.log`` and ``eco_last.log``,
at 6 threads:

.. code-block:: text

   balance: routed, before balancing: partition clock pins 2315, 2299, 2027, 2207 ps; 490 top interface registers 4084..4283 ps
   balance: 494 pins, lateness 0..386 ps, 484 late by 40 ps or more
   balance: 198 cells added or resized; lateness now -19..124 ps (new nets without wire)
   eco: balance1_hold slow setup   0.297 ns  tns    0.000 ns  hold   0.180 ns
   eco: balance1_hold fast setup   2.547 ns  tns    0.000 ns  hold   0.057 ns
   balance: routed, before balancing: partition clock pins 2316, 2300, 2297, 2307 ps; 490 top interface registers 4142..4600 ps
   balance: 44 cells added or resized; lateness now -42..101 ps (new nets without wire)
   eco: last       slow setup   0.144 ns  tns    0.000 ns  hold   0.208 ns
   eco: last       fast setup   2.470 ns  tns    0.000 ns  hold   0.048 ns
   eco: last       slew 0  capacitance 0  fanout 0

The ECO reads each arrival at the partition's clock pin in the top's session, with the
partition's view; ``interface_skew.sh`` reads it at the pin's driver in a flat session of
both levels, so the two sets of pin figures differ. Both put the four pins within 20 ps. The dark-level ECO's top step found no miss on the ECO partition's views
and sized no cell (``the top meets timing with the ECO partition (setup 0.154 ns, hold
0.048 ns)``). No ECO script or patch became unneeded: the last round and the dark-level
ECO's top step still run in the build.

The sign-off record of both release 1.0.1 tops was renewed on these databases with
``signoff run ... --only size,bench,slack,power,exceptions,sdc,constrained,placement,routing
--record`` (commit 8595e70): setup slack 0.244 ns (0.253 ns with the ECO), hold 0.053 ns
(0.003 ns before), cell area 167,348 um2 (+2.4%), power 192.41 mW (196.43 mW with the ECO).

``make signoff`` started the frozen top's sign-off beside the partition's, whose run empties
the folder that the top's LVS item reads (runs/25). Commit 208abfa makes that step wait for
the partition's, as the derivative's and the dark-level ECO's top steps already did.
Releases 1.0.1 and 1.1.1 are commit 07876c4, whose release check takes 208abfa as its
reference: ``RELEASE UNCHANGED PASS``, 15 of 16 stage hashes identical (the ECO source hash
takes in every tracked file), and ``scripts/release_unchanged.sh`` the only file that
differs. The derivative's stages ran nothing in the release run below: their hashes are
those of runs/25.

The release run
---------------

A clean clone of 07876c4 at ``/work/r26`` beside the locked files (``signoff lock``:
``LOCK PASS``) ran ``make -j4 signoff signoff-lanes2 JOBS=4 FLOW_THREADS=6`` from 14:31,
with the build folder of the balancing ECO. Every flow step found its stage hashes equal
and ran nothing. The first start of that run, at 14:29 on f3c0775, started the frozen top's
sign-off beside the partition's and was stopped at 14:30 for the step order above.

.. code-block:: text

   partition-signoff              14:31 to 14:42  pass
   partition-dark-eco-signoff     14:42 to 14:54  pass
   lanes2-partition-signoff       14:34 to 14:43  pass
   top-signoff                    14:42 to 17:48  open (drc)
   lanes2-top-signoff             14:43 to 17:51  open (drc)
   top-dark-eco-signoff           14:54 to 18:00  open (drc)
   views, flat-timing, top-current, partition-current       pass
   lanes2-views, -flat-timing, -top-current, -partition-current, -checks    pass
   scan shift, tiled latch-up, fourstate, lanes2-release-unchanged          pass
   interface-skew                 fail (206 ps)
   lanes2-interface-skew          fail (202 ps)

``signoff-lanes2`` ended at 17:52 with ``failed: lanes2-interface-skew``, and make then
started no new step: the dark-level ECO's views, flat timing and skew waited for its top's
sign-off. ``make -j4 -k signoff JOBS=4 FLOW_THREADS=6`` at 18:00 in the same clone kept
every step that had passed or was open at 07876c4 and ran those three (eco-views and
eco-flat-timing pass, eco-interface-skew fails at 305 ps). It ended ``signoff: failed:
eco-interface-skew interface-skew``.

.. code-block:: text

   tdi_partition         SIGNOFF PASS, 30 passed
   tdi_partition_eco     SIGNOFF PASS, 30 passed
   tdi_partition_lanes2  SIGNOFF PASS, 30 passed
   marapi_tdi            SIGNOFF OPEN, 30 passed; open: drc   setup +0.2438  hold +0.0529  192.41 mW  IR 0.053%
   marapi_tdi_eco        SIGNOFF OPEN, 30 passed; open: drc   setup +0.2530  hold +0.0529  196.43 mW
   marapi_tdi_lanes2     SIGNOFF OPEN, 30 passed; open: drc   setup +0.6296  hold +0.0392  178.86 mW  IR 0.046%

Each top's record item passed (17 of 17 items). Each top's DRC item ran the kit's extra
rules ("this design has 8,706", 8,763 for the derivative), and its latch-up deck (extra
deck 4) stopped at the 180-minute time-out, the ``tool:`` rows; the main decks, the wells
check and extra decks 0, 1, 2, 3 and 5 wrote 0 markers at all three tops. LVS is clean at
every level. The mutant survivors of the frozen top's draw are 19, 23, 96, 99, 103, 104 and
107 (the ECO top's adds 112), those that marapi-tdi Verification answers, with the
accumulator's constant mutant now numbered 23.

Own checks, from the steps' logs:

.. code-block:: text

                          release 1.0.1                        release 1.1.1
   flat timing            setup +0.090, hold +0.022  FLAT PASS  setup +0.078, hold +0.056  FLAT PASS
   through the pins       +0.121 (rst_n, u_partition_3), +0.158  +0.426 (rst_n, u_partition_3), +0.210
   interface skew         206 ps at u_partition_2/res_data[17]   202 ps at u_partition_1/res_ready
   with the ECO           flat setup +0.078 (rst_n recovery into u_partition_3), hold +0.021  FLAT PASS;
                          through the pins hold +0.142; skew 305 ps at u_partition_2/cfg_data[7]; views 48 files
   current density        Metal1 0.266 and 0.161 of its limit   Metal1 0.334 and 0.178  CURRENT PASS
   views                  37 files, clk slow 3.36..4.31 ns      48 files
   final cells            30,610 and 8,702 (block 131,142)      24,120 and 8,759 (block 105,239)

The skew figures by partition, from the frozen top's step log:

.. code-block:: text

   u_partition_0 clock pin driven at 2127 ps; partition registers 4013..4325 ps, top registers 3945..4269 ps, worst pair 160 ps
   u_partition_1 clock pin driven at 2120 ps; partition registers 3992..4303 ps, top registers 3945..4269 ps, worst pair 175 ps
   u_partition_2 clock pin driven at 2115 ps; partition registers 4059..4371 ps, top registers 3945..4269 ps, worst pair 206 ps
   u_partition_3 clock pin driven at 2125 ps; partition registers 4010..4322 ps, top registers 3945..4275 ps, worst pair 174 ps

``scripts/reset_pulse.tcl`` and ``reset_pulse.py`` on the balanced top's database and its
sign-off slow extraction give the figures of runs/25 again: ``rst_n`` 1226 reset pins,
pulse shrink up to 0.32 ns, slew up to 0.56 ns; ``met_rst_n`` 145 pins, 0.13 ns, 0.44 ns.

With the ECO, each partition's worst pair is on ``cfg_data[7]`` (246 to 305 ps): the top's
``cfg_data[11:4]`` registers keep 3926 ps, since the frozen partition has no registers on
those pins and the balancing left them alone. The worst pair of the other interfaces is
``u_partition_2/res_data[17]`` at 214 ps.

Not done
--------

- No top is signed off: each top's DRC item stops at the latch-up deck's time-out, its
  ``tool:`` row, tried again here on all three tops.
- The interface clock skew misses its target at both releases, listed in
  ``signoff/pending``. The dark-level ECO's top registers of ``cfg_data[11:4]`` are not
  balanced; that would be a change to the ECO's top step, not made here.
- The targets ran in one invocation for both, and a second for the three ECO steps that
  the first did not start, on an existing build folder, so neither target's run time from
  a clean checkout was measured again.
- No ``--release`` runs were made.

CI
--

``.ci/run`` on a clean clone of 07876c4 beside the locked files, with an empty ``HOME`` and
``CI_JOBS=4``, passed in 17 min 39 s while the sign-off runs went on.
On a clean clone of 295980c, the commit that records these runs, with ``CI_JOBS=8`` and an
empty ``HOME``, it passed in 11 min 4 s, and ``make release-unchanged`` passed against 208abfa.
