Top sign-off 6, and clock balancing on the routed databases
===========================================================

The signed design is the one of runs/07 and runs/08 (partition and top after their closure
ECOs); nothing of it changed in this run.

Top sign-off 6
--------------

A whole run of ``signoff/marapi_tdi.toml`` on the ECO's GDS, 8 cores, ``--record``
(``build/signoff/marapi_tdi``, 3 h 24 min). ``patience`` was lowered from 4 to 1 for it, so
that the kit's latch-up deck stops at the command's own time-out and the run ends; the
pending list held ``interface_skew``, ``marapi_tdi:drc`` and ``marapi_tdi:record``.

.. code-block:: text

   PASS lock, size, design, structure, equiv, bench, parasitics, electrical, slack,
        gatesim, crossings, corners, antenna, placement, coverage, clocks, constrained,
        exceptions, sdc, grid, macros, power, routing, rtl, ir, mutants,
        lvs (10 of 10; tdi_partition a black box, passed in its own run), levels, goals
   OPEN drc  2 of 3 items; run: klayout had not finished after 180 minutes (extra deck 4,
             LU.c and LU.c1, flat on one core); the main decks and extra decks 0, 1, 2, 3
             and 5 ended with no marker (the run reports the deck that did not end as
             its only failed item)
   FAIL record  "nothing fails under the pending row marapi_tdi:record: remove the row"
   SIGNOFF FAIL marapi_tdi (not signed off): 29 passed; failed: record; open: drc;
                not applicable: frozen, rebuilt, faults

So the top has been through a whole run to a verdict. The verdict is FAIL because of the
pending row ``marapi_tdi:record``: the run wrote the top's figures to
``runs/signoff.csv`` this time, so the row no longer had a failure under it. The row is
now removed. The only other item that is not a pass is the ``drc`` run item, which is
listed under ``marapi_tdi:drc``. With the row removed, the same result would give
``SIGNOFF OPEN``. That has not been run: a whole run takes 3.4 hours, most of it the
latch-up deck's time-out.

Figures of the run (``runs/signoff.csv``):

.. code-block:: text

   setup +0.327 ns (func, slow: rst_n to u_partition_0/rst_n), hold +0.079 ns (func, fast:
   u_station_3_0.spare_data[17] to u_config_station.drift_offset[8] SCD), slow hold +0.285 ns;
   shift: setup +6.141 ns; recovery +1.292 ns, removal +0.106 ns (fast)
   power 191.6 mW at the workload (macros 173.9 mW, clock 10.5 mW), IR drop 0.047%
   cells 5,936 besides the partitions, die 9.108 mm2, 8,736 timed endpoints

The top's setup figure quoted since runs/07, +1.292 ns, is the slow corner's recovery
slack (rst_n to the lane distributor's reset pins), not its setup slack. The worst setup
slack is +0.327 ns, on the reset input's budget into the partitions. The README now quotes
the setup slack.

Clock balancing on the routed databases
---------------------------------------

runs/08 showed that a balance found at the tree step does not survive routing. This run
balances on the routed, extracted databases, as an ECO. New scripts, none of them in the
build (each is switched on by a setting, which the build does not set):

- ``scripts/clock_balance_eco.tcl``. It moves clock pins towards target arrivals. First it
  resizes the tree's own leaf buffer (buf_16, buf_8, buf_4), where the pins on the net are
  early by less than 90 ps. Then it puts one or two delay cells between a leaf net and up
  to eight of its pins that are still early by 40 ps or more. Each choice is timed in
  place against the extracted wires. The new cells' own nets have no wires yet, so a
  15 ps allowance is added for them. A group is left alone where no choice lands nearer
  than doing nothing. In a second pass on the ECO's own extraction, the cells that the
  first pass added are resized (the last two of a chain together), or taken out.
- ``scripts/clock_balance_partition.tcl``. Its ``BALANCE_PORTS=1`` setting adds these
  passes to the partition's closure ECO (``flow/tdi_partition/eco.tcl`` and
  ``eco_resize.tcl``). The port registers are the 292 registers next to the data ports.
  Their target is the latest one's arrival. On its own, the script measures them and writes
  each port's latency.
- ``scripts/clock_balance_top.tcl``. Its ``BALANCE_INTERFACE=1`` setting adds these passes
  to the top's two ECO rounds. It sets the four partition clock pins to one arrival P, and
  each top register on the interface to P plus the latency of the ports it talks to. P is
  the least value that leaves no top register late. Hold is repaired after it.
- ``scripts/interface_balance_trial.sh`` (``make interface-balance-trial``). It runs the
  whole chain on copies of both levels.

Partition, on its own extraction (slow corner, late arrivals of the 292 port registers).
Each row is a run of the partition's closure ECO on a copy of the routed partition. The
script changed between the rows, in the order shown:

================================================= ============== ======= ============
version of the balancing                          port registers spread   setup / hold
================================================= ============== ======= ============
routed, before the ECO                            2254..2581 ps  327 ps  (sign-off 4:
                                                                         +0.090/+0.019)
one cell a group, timed without the new wires     2527..2717 ps  190 ps  +0.017/+0.021
one or two cells a group                          2527..2777 ps  250 ps  +0.016/+0.022
second pass on the ECO's extraction               2527..2667 ps  140 ps  +0.018/+0.021
second pass sizing chains                         2522..2621 ps   99 ps  +0.023/+0.021
leaf-buffer sizing, wire allowance (trial run)    2531..2631 ps  100 ps  +0.062/+0.019
================================================= ============== ======= ============

Setup and hold are the ECO's own figures: slow setup, fast hold, extracted as sign-off
extracts each corner. None of these partitions went through sign-off. The last row is
the partition of the trial run below, made with the scripts as committed. It has 56
balancing cells and leaf-buffer sizes, and 13 fanout misses against 11 before (the
ECO's count). Without the second pass, the routed wires put the cells' registers 15 to
200 ps later than the estimate. The finest step is a leaf buffer's size. The quickest
delay cell adds about 60 to 80 ps, so registers early by 40 to 55 ps on a net whose
buffer is already sized stay early.

Top, on a copy with the partition of the table's "second pass" row, the top built again
from synthesis on that partition's views, and the top's balancing without leaf-buffer
sizing (a version before the committed one):

.. code-block:: text

   balance: routed, before balancing: partition clock pins 2259, 2380, 2096, 2146 ps;
            490 top interface registers 3960..4405 ps
   balance: partition clock pins to 2380 ps (pass 1)
   balance: 358 cells added or resized
   eco:     after the second round  slow setup -0.865 ns (TNS -151 ns), fast hold -0.038 ns
   interface_skew.sh (the ECOs' slow extractions):
            clock pins driven at 2185..2211 ps; top registers 4661..4763 ps;
            partition registers 4322..4526 ps; largest difference 404 ps
            (u_partition_0/res_data[12]); SKEW FAIL

The top's balance met its own targets. Clock pins were within 26 ps of each other, and
the top registers within about 100 ps of their targets. The cost was a setup miss of
0.865 ns: the top's registers were delayed by 450 to 1,000 ps, because the top's clock
tree step had been given no account of the port registers' latency. Flat, the
partition's registers came out about 270 ps earlier than the top's ECO had counted.
The partition alone (its own netlist, extraction and constraints, in OpenSTA) clocks
u_accumulator.result[92] at 2,286/2,527 ps (early/late), 2,406 ps midway. In the flat run
the register is clocked at 4,106/4,538 ps, 4,322 ps midway, and the driver of the
partition's clock pin at 2,187 ps midway, which leaves 2,135 ps inside. The first buffer
inside the partition shows most of the gap:

- Alone, it is reached 268/296 ps (early/late) after the clock port.
- In a flat OpenSTA session on the same files, it showed no delay at all after the
  driver of the partition's clock pin: driver output and the buffer's input were both
  at 1,602/1,771 ps with no extraction read, and both at 2,024/2,237 ps after the top's
  extraction and then the partition's (``read_spef -path u_partition_0``) were read.

So in the flat analysis, this net that crosses the boundary has no wire delay, neither the
top's segment nor the partition's. Only this one clock net was measured. Both of the
project's flat scripts, ``interface_skew.sh`` and ``flat_timing.sh``, read the
extractions this way. Their figures are therefore optimistic on this net, by about
280 ps, and probably on the other nets that cross the boundary, data nets among them.
This is a weakness of the project's own scripts. It affects the flat timing and skew
figures quoted since runs/07, and it is not yet mended. By reasoning, not by a run, the
sign-off runs are not affected: each level is timed with its own extraction, and the top
reads the partition's timing view.

For the trial run (``scripts/interface_balance_trial.sh``), the top's tree step also
takes the port latency table (``BALANCE_LATENCY``) in place of the view's insertion delay
(``flow/marapi_tdi/clock_report.tcl``). With the scripts as committed
(a copy of both levels, 4 threads):

.. code-block:: text

   partition: port registers 2531..2631 ps (last row of the table above)
   top, routed before balancing: partition clock pins 1625, 2028, 1160, 1714 ps;
        490 top interface registers 4089..4336 ps
   balance: partition clock pins to 2028 ps; 216 cells added or resized
   eco:     after the second round  slow setup -0.550 ns (TNS -1.017 ns), fast hold +0.039 ns
   interface_skew.sh: clock pins driven at 1827..1973 ps; partition registers
        3980..4201 ps, top registers 4289..4477 ps; largest difference 423 ps
        (u_partition_0/res_ready); SKEW FAIL; BALANCE DONE, skew target missed

Fewer cells and a smaller setup miss than the first top trial, since the tree step took
the port latency, but the flat skew is no better: the flat partition registers again
read about 300 ps earlier than the top's ECO counted, the lost boundary wire above.

Next steps: mend the flat scripts, so that nets crossing the boundary keep the wires of
both extractions. Then give the top's tree step and its ECO the latency that the flat analysis
confirms. Then switch the balancing on in the build and sign off both levels again.
