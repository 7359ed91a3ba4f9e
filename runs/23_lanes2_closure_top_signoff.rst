Two-lane derivative: dark_level at the root, closure and sign-off of both levels
================================================================================

This record gives the runs of one session on the derivative. The partition was built with
the rules of ``make signoff-lanes2`` from its clock tree step on (8 threads), on the
working tree that became commit 3464563; the top was built on the partition's final views
(6 threads for the last ECO), on the working tree that became commit e7589ef. Each figure
below names the run that made it. ``make signoff-lanes2`` from a clean checkout was not
run in this session.

The dark_level run at the project's root
----------------------------------------

``make lanes2-cases`` copies the four dark_level case files from the patched copy, where
the ECO's source step writes them from the locked bench patch, to ``tests/cases`` at the
root. Git ignores them, and ``make check-cases`` leaves them out. On a clean clone of
2798724 (``build/`` empty, then ``make eco-source``):

.. code-block:: text

   $ signoff run signoff/tdi_partition_lanes2.toml --only design,bench
   FAIL  bench        14 of 15 items passed, 19 s
           fail run/test=dark_level: BENCH FAIL: case files of dark_level missing or unreadable,
           after: %Warning: tests/cases/dark_level.expect.hex:0: $readmem file not found
   $ make lanes2-cases
   lanes2-cases: 4 dark_level case files at tests/cases
   $ signoff run signoff/tdi_partition_lanes2.toml --only design,bench
   PASS  bench        15 of 15 items passed, 21 s

``git status`` was clean with the four files in place. With them present, the ECO's source
step was made again (its copy is taken from the tracked files): ``patch -N`` applied all
three patches, 14 files, and the copy's case files equal the root's. ``make
release-unchanged`` passed on that clone. On the main checkout it passed again at the end of the
session, on 0e3d9e0. The check had failed there twice first: under ``make`` without
``-s`` its hash dry run saw make's directory lines, and ``runs/signoff.csv`` differed by
the derivative's rows. Both were fixed in the script, and a changed row of a released level
still fails it.

``make lanes2-function`` at the root then passed the bench, coverage and mutant checks of
both levels, and their pending rows were taken out of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
     - survivors
   * - ``tdi_partition_lanes2``
     - 98.0%
     - 94.5%
     - 29 of 30
     - 18 of 20
     - 17, 100, 104
   * - ``marapi_tdi_lanes2``
     - 98.6%
     - 96.2%
     - 29 of 30
     - 17 of 20
     - 19, 106, 109, 113

The survivors are those of runs/22, and their reasons are in the marapi-tdi Release Notes.
The locked bench cannot catch them. Each level's mutant check passes with them, so they
cannot stand as pending rows: the sign-off command fails a pending row under which
nothing fails ("nothing fails under the pending row ...: remove the row").

Partition clock tree
--------------------

The port leaves are now balanced and corrected before the branch is moved, and the leaf
targets move with it. Before, the correction passes ran after the branch was moved and
pulled it back 98 ps early. Slow corner, placement estimate, ``4_1_cts.log``:

.. code-block:: text

   clock_tree: after the tree: ... ports 264 registers 1551..1859 ps, mean 1658 ps
   clock_tree: port leaves corrected: ... ports 264 registers 1822..1913 ps, mean 1868 ps
   clock_tree: mean arrival of the 1997 other registers 1965 ps
   clock_tree: after repair: core 1291 registers 1744..2234 ps, mean 1990 ps;
               ports 264 registers 1922..2008 ps, mean 1968 ps

Giving cells to groups early by 20 ps (40 before) did not tighten the branch: it spans
86 ps at the tree step, against 107 ps in runs/22. On the routed extraction it spans
167 ps (2884..3051 ps from the top's clock port in the interface skew run below). The
registers are driven by buffers; the clocks item of the sign-off below passes.

Partition routing
-----------------

Global routing needed 9 extra iterations. After the fifth, 382 grid cells were
congested, all vertical: 362 over the macros, 2 in the row channel, none in the
accumulator channel and 18 elsewhere. None was left after the ninth, and detailed routing
ended with 0 violations. The routed picture (``runs/tdi_partition_lanes2.png``) shows logic
in both channels and no router marker. No channel was changed.

Partition closure and sign-off
------------------------------

Closure ECO and its last round (``eco_last.tcl``), each on its own extraction, as sign-off
extracts:

.. code-block:: text

   eco: routed     slow setup  -1.497 ns  tns -224.331 ns  hold   0.142 ns
   eco: eco        slow setup   0.005 ns  tns    0.000 ns  hold   0.263 ns
   eco: eco        fast setup   1.749 ns  tns    0.000 ns  hold   0.055 ns
   eco: 1 drivers over a fanout of 8 split
   eco: last       fast setup   1.749 ns  tns    0.000 ns  hold   0.056 ns
   eco: last       slew 0  capacitance 0  fanout 0

``signoff run signoff/tdi_partition_lanes2.toml -j 6 --record``, 8 minutes:

.. code-block:: text

   figures: bench_line_cycles=576 bench_output_latency_cycles=16 synth_cells=20455
            die_area_um2=1.7563e+06 power_mw=40.092 setup_slack_ns=0.07796 hold_slack_ns=0.05552
   SIGNOFF PASS tdi_partition_lanes2: 29 passed; not applicable: frozen, rebuilt, levels,
            faults, record

Other figures of that run: 24,120 cells placed (macros and fill aside), utilization 55.7%,
1,158,362 um of wire, 0 router violations, 0 DRC violations, static drop 0.138%
(1.65 mV). The record item wrote 14 figures to ``runs/signoff.csv``.

First top runs
--------------

The first top sign-off on these views failed three items:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place3194/X 600.6 fF (at most 600)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[16]
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 236.93 ps (at most 150), u_config_station.drift_slope[6]$_DFFE_PN0P_/CLK;
                149 of 1375 pins over

- The balancing cells that drive the interface registers were delay cells. They are
  now buffers (``BALANCE_LADDER``), as in the partition.
- ``scan_in[16]``, the head of one of the top's own chains, met its first flip-flop
  directly. The released top had a hold cell there; this one had none. The top's clock
  step now buffers every data input that meets logic directly, and gave four
  (``scan_in[16]`` to ``scan_in[19]``).
- A ``sg13g2_buf_2`` on a net to two partitions read 600.6 fF, and after a rebuild with a
  30% capacitance margin another read 600.4 fF. The ECO's own extraction had read both
  just within 600 fF. The top's last round (``flow/marapi_tdi_lanes2/eco_last.tcl``) sizes
  up every driver over 97% of its limit. It sized up three.

Flat timing of that build failed hold at the fast corner by 0.060 ns at ``out_data[10]``
(both modes). The port budgets count from the register nearest the mean clock arrival.
Timed alone, the top takes one of its own registers
(``u_output_merger.u_out_station.out_data[33]``). Flat timing takes one inside a
partition, at 1.297 ns against the top's 1.085 ns, since the partitions hold most of the
block's registers. The last round therefore repairs the core outputs' hold against a
minimum output delay of -0.25 ns, then reads the constraints again:

.. code-block:: text

   eco: 3 drivers over 97% of their capacitance limit sized up
   eco: outputs_tight fast setup   2.777 ns  tns    0.000 ns  hold  -0.153 ns
   eco: outputs_hold fast setup   2.777 ns  tns    0.000 ns  hold   0.065 ns
   eco: last       slow setup   0.582 ns  tns    0.000 ns  hold   0.228 ns
   eco: last       fast setup   2.778 ns  tns    0.000 ns  hold   0.065 ns

Top clock step
--------------

.. code-block:: text

   clock_gate: setup 0.077 ns
   clock_gate: u_partition_0/rst_n recovery 0.288 ns
   clock_gate: u_partition_1/rst_n recovery 0.630 ns
   clock_gate: u_partition_2/rst_n recovery 0.238 ns
   clock_gate: u_partition_3/rst_n recovery 0.077 ns

Top sign-off
------------

``signoff run signoff/marapi_tdi_lanes2.toml -j 8 --record`` on the final build, started
16:47. Every item but the DRC item passed in its first 9 minutes, among them slack,
electrical, clocks, routing, LVS, IR drop and mutants:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11166 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
           note: decks.extra_rules = false holds only over 10,000 cells, and this design has 8,860:
                 the extra rules were run
   figures: bench_line_cycles=576 bench_output_latency_cycles=16 synth_cells=5936
            die_area_um2=8.5723e+06 power_mw=178.87 setup_slack_ns=0.70092 hold_slack_ns=0.045304
   SIGNOFF FAIL marapi_tdi_lanes2 (not signed off): 29 passed; failed: drc; not applicable:
            frozen, rebuilt, faults, record

The deck that did not finish is extra deck 4, the kit's latch-up rules LU.c and LU.c1.
The main decks, the wells check and extra decks 0, 1, 2, 3 and 5 ended with 0 markers.
This is the cause of release 1.0's row ``marapi_tdi:drc``, so the row
``marapi_tdi_lanes2:drc`` was added to ``signoff/pending`` with these log lines. No run was
made with it. Other figures of that run: 8,856 cells placed, 0 router violations, static
drop 0.048% (0.58 mV), 933,186 um of wire, 178.87 mW for the block at the workload. The
record item wrote 15 figures to ``runs/signoff.csv``.

Flat timing
-----------

``scripts/flat_timing.sh`` (``FLAT_TOP=marapi_tdi_lanes2``,
``FLAT_PARTITION=tdi_partition_lanes2``) on the two sign-off runs above, one set of port
budgets for all four instances: ``FLAT PASS``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
     - at the partition pins, setup
     - at the partition pins, hold
   * - func, slow
     - +0.078 ns
     - +0.228 ns
     - +0.447 ns (``rst_n``, ``u_partition_0``)
     - +0.599 ns (``res_data*``)
   * - func, fast
     - +2.842 ns
     - +0.056 ns
     - +2.842 ns (``rst_n``)
     - +0.217 ns (``pix_*``, ``u_partition_1``)
   * - shift, slow
     - +6.153 ns
     - +0.228 ns
     - +25.773 ns (``rst_n``)
     - +0.599 ns
   * - shift, fast
     - +7.630 ns
     - +0.056 ns
     - +28.111 ns (``rst_n``)
     - +0.217 ns

``rst_n`` recovery into each instance at the slow corner, with the top's real arrival:
+0.447 ns (``u_partition_0``), +0.698 ns (``u_partition_1``), +0.513 ns
(``u_partition_2``) and +0.478 ns (``u_partition_3``). The partition's 5.0 ns budget on
``rst_n`` therefore holds with at least 0.447 ns to spare.

Interface clock skew
--------------------

``scripts/interface_skew.sh`` with every parasitics path set to the two sign-off runs'
slow extractions: 219 ps at ``u_partition_3/res_data[15]`` (top 2780..2895 ps, partition
3000 ps), against 100 ps. This is a listed miss:

.. code-block:: text

   skew: u_partition_0 all interfaces, arrivals 2849..3141 ps, spread 292 ps, worst pair 151 ps
   skew: u_partition_1 all interfaces, arrivals 2860..3141 ps, spread 281 ps, worst pair 172 ps
   skew: u_partition_2 all interfaces, arrivals 2810..3141 ps, spread 330 ps, worst pair 157 ps
   skew: u_partition_3 all interfaces, arrivals 2780..3141 ps, spread 360 ps, worst pair 219 ps

The top's closure ECO made the routed balancing pass. Its own log gives the cause:

.. code-block:: text

   balance: routed, before balancing: partition clock pins 1241, 1262, 1224, 1235 ps;
            498 top interface registers 2920..3299 ps
   balance: partition clock pins to 1416 ps (pass 1)
   balance: 61 cells added or resized; lateness now -10..300 ps (new nets without wire)
   balance: balanced, new nets without wire: partition clock pins 1241, 1262, 1224, 1235 ps

The partition clock pins and most interface registers already sit behind a cell that the
clock step placed, and the routed pass only resizes such a cell. A resize could not add
the 175 ps that the pins needed to reach their common arrival, nor up to 300 ps at some
registers, so the pins stayed where they were and the registers' targets did not match
them. Two more parts add up: the partition's port registers spread 167 ps on the routed
extraction, and at the clock step, with buffers only as the cells that drive registers,
pins that needed more than about 300 ps were left up to 236 ps short. The balancing
script's resize rule is shared with release 1.0, whose stage hashes it enters, so it was
not changed. Release 1.0 had 392 ps.

Other checks of the final build
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - current density (``scripts/current_density.sh``, sign-off drop runs)
     - ``CURRENT PASS`` at both levels. Worst Metal1 at 0.334 of its limit in the
       partition, 0.161 at the top.
   * - scan shift (``scripts/scan_shift.sh``, final databases)
     - partition: ``SCANSHIFT PASS`` (4 chains). Top: ``SCANSHIFT PASS`` (20 chains).
   * - tiled latch-up (``scripts/latchup_tiled.sh``)
     - partition: ``LATCHUP PASS``, 0 markers. Top: ``LATCHUP PASS``, 0 markers (LU.c and LU.c1).
   * - channels
     - 40.32 um between the partitions (the top's floorplan settings)
   * - partition sign-off again, without ``--record``
     - ``SIGNOFF PASS tdi_partition_lanes2: 30 passed``: the record item passes against
       the recorded figures.

Views and clock insertion delay
-------------------------------

``make lanes2-views`` wrote 48 files with the manifest. With ``HANDOFF_SET_LATENCY=1`` the
top's timing views state the latency of ``clk`` with the partitions' trees counted in,
derated (``clock_latency.txt``):

.. code-block:: text

   view                   clock     min rise  min fall  max rise  max fall
   marapi_tdi_slow        clk          1.770     1.760     3.170     3.290
   marapi_tdi_typ         clk          1.210     1.210     2.180     2.230
   marapi_tdi_fast        clk          0.890     0.890     1.630     1.650
   tdi_partition_slow     clk          0.794     0.818     2.068     2.154

At the slow corner ``clk`` reaches the partition pins at 0.98 ns (earliest,
``u_partition_2``) to 1.11 ns (latest, ``u_partition_1``), and the latest register at
3.17 ns, inside ``u_partition_1`` (``marapi_tdi_latency_slow.txt``).

CI
--

``.ci/run`` on a clean clone of e7589ef, with an empty ``HOME`` and ``CI_JOBS=6``, passed in
15 min 41 s while the top's sign-off ran beside it. Its two-lane bench runs at the root
include dark_level, after ``lanes2-cases: 4 dark_level case files at tests/cases``.

