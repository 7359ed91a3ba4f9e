Partition sign-off 6 and 7, top sign-off 8, and the clock entry of a partition
===========================================================================

The build folder was empty again, so ``make top-eco FLOW_THREADS=8`` rebuilt both levels
from the committed files at commit 2d04337, which only added the outlines to the limits
(die-area goals). Both closure ECOs gave the figures of runs/10 to the last digit:

.. code-block:: text

   partition  eco: route  slow setup 0.090 ns  tns 0.000 ns  hold 0.156 ns
                          fast setup 2.632 ns                 hold 0.019 ns
   top        eco: eco    slow setup 0.375 ns  tns 0.000 ns  hold 0.286 ns
                          fast setup 2.578 ns                 hold 0.079 ns

Partition sign-off
------------------

``signoff run signoff/tdi_partition.toml -j 4`` (sign-off 6) and the same with ``-j 3
--record`` (sign-off 7, which wrote ``runs/signoff.csv``) both end in ``SIGNOFF PASS``,
with the die-area goal met (1.8751 mm2):

.. code-block:: text

   figures: bench_line_cycles=576 bench_output_latency_cycles=17 synth_cells=25687
            die_area_um2=1.8751e+06 power_mw=43.47 setup_slack_ns=0.089564
            hold_slack_ns=0.018841 timed_endpoints=15536
   SIGNOFF PASS tdi_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tdi_partition.toml -j 3 --release --out build/signoff/tdi_partition.release``
applies the release bars (nothing may be open, and over 10,000 cells the kit's extra DRC
rules are left out, as in the working runs). It gives the same figures and
``SIGNOFF PASS tdi_partition: 30 passed``. The top's release run was not made: it would run
the same latch-up deck as sign-off 8 and stop at its time-out.

Top sign-off 8
--------------

``signoff run signoff/marapi_tdi.toml -j 8 --record`` ran to a verdict in 3 h 14 min
(patience 1):

.. code-block:: text

   PASS lock, size, design, structure, equiv, crossings, bench, coverage, placement,
        antenna, parasitics, electrical, slack, corners, power, grid, gatesim, clocks,
        constrained, routing, exceptions, sdc, macros, rtl, ir, mutants, lvs, levels, goals
   OPEN  drc  2 of 3 items passed, 11578 s
         error run: klayout had not finished after 180 minutes (patience = 3 triples every
         time-out); see .../drc/extra4.log
         note: decks.extra_rules = false holds only over 10,000 cells, and this design has
         8,434: the extra rules were run
   figures: setup_slack_ns=0.32691 hold_slack_ns=0.078577 power_mw=191.63
            die_area_um2=9.1082e+06 synth_cells=5936 timed_endpoints=8736
   SIGNOFF OPEN marapi_tdi (not signed off): 29 passed; open: drc; not applicable: frozen,
            rebuilt, faults, record

So the only open item is the ``tool:`` row ``marapi_tdi:drc``. The command counts the
top's own instances (8,434 in the final database, 5,936 at synthesis) against the
10,000-cell bar, and so runs the kit's extra rules, which it would leave out of a release
over that size, on a layout that also holds the four partitions. The deck that does not
end is extra deck 4, the latch-up rules LU.c and LU.c1, run flat on one thread:

.. code-block:: text

   klayout -b -r drc/extra4.drc -rd input=drc/checked.gds -rd report=drc/extra4.lyrdb
     -rd top_cell=marapi_tdi -rd topcell=marapi_tdi -rd thr=1 -rd threads=1
     -rd run_mode=flat -rd log=/dev/null -rd no_recommended=false

``patience = 1`` stays in the configuration with its reason, so that a whole run ends in a
verdict. The next longest tool in the run was extra deck 0 at 89 minutes, about half the
180-minute time-out; the other decks took 3 to 21 minutes, and every other check ended
within 1,110 s (lvs).

Worst paths at sign-off
-----------------------

``scripts/worst_paths.py LEVEL`` lists the worst endpoints from sign-off's own timing
tables (func mode). Partition, sign-off 6:

.. code-block:: text

   setup, slow                                                    limited by
   +0.090  u_accumulator.order_issue[0] -> readout_pair[3]/D      readout order compare, one cycle
   +0.173  u_tap_fetch.phase_read[0] -> g_lane[0].taps[22]/D      phase word to tap select
   +0.174  g_lane[0].product_first[0] -> out_value[0]/D           lane's second adder stage,
   +0.188 .. +0.261  the same start to out_value[8,7,2,1,3,4,11]  eight of the ten worst
   hold, fast
   +0.019  u_accumulator.add_stage[34] -> acc_bank[0] B_DIN[16]   the SRAM's hold time at the
   +0.034  u_accumulator.add_stage[34] -> acc_bank[0] B_DIN[26]   fast corner (its view is
   +0.038  u_row_writer.pending_b_late[23] -> row_bank[0] A_DIN   characterized at -55 C); all
   +0.049  u_accumulator.port_a_data[30] -> acc_bank[0] B_DIN     ten end on SRAM inputs
   +0.057 .. +0.065  address and read-enable pins of acc_bank[0,1] and the phase table

Top, sign-off 8:

.. code-block:: text

   setup, slow                                                    limited by
   +0.327 .. +0.374  rst_n -> u_partition_0..3/rst_n              the top's 3.8 ns input budget
                                                                  and the wire along the strip
                                                                  to each partition's reset pin
   +1.147 .. +1.194  out_ready -> u_out_station.out_data[*]/D     the 3.8 ns input budget and
                                                                  the output station's enable
   hold, fast
   +0.079  u_station_3_0.spare_data[17] -> u_config_station.drift_offset[8]/SCD
   +0.083 .. +0.101  other scan-data (SCD) inputs between neighbouring flops, timed in func
   +0.080, +0.081, +0.101  met_data[29,1,28] -> u_met_receiver.pin_data/D (input delay 0)
   +0.102, +0.103  u_lane_distributor.pix_lane_b -> u_partition_1/pix_lane_b, against the
                   partition view's hold arc

None of these is a repair target: every one meets its check with margin above the flow's
hold margin or the setup goal.

Flat timing per instance
------------------------

``scripts/flat_timing.sh`` now also reports each partition instance's interface, through
each group of its pins. It passes (``FLAT PASS``), with the figures of runs/10: func slow
setup +0.090 ns, hold +0.162 ns; fast hold +0.026 ns; shift setup +6.141 ns. The worst
slack through any instance's pins (func):

======================== ========== ========== ========== ==========
pins                      setup slow  hold slow  setup fast  hold fast
======================== ========== ========== ========== ==========
``pix_``                  +4.046      +0.471     +6.646     +0.105
``drift_``                +3.027      +1.299     +6.232     +0.388
``cfg_``                  +2.957      +1.374     +6.219     +0.418
``rst_n``                 +0.237      +1.121     +2.708     +0.306
``res_ready``             +1.577      +1.196     +5.827     +0.305
``res_valid``             +1.724      +0.827     +5.730     +0.299
``res_slot``              +3.928      +0.912     +6.589     +0.341
``res_data``              +2.884      +0.565     +6.226     +0.213
======================== ========== ========== ========== ==========

``part_id`` is tied at the top, and ``res_sol`` has no load there (the output merger reads
it only in a simulation assertion), so both carry no path. The specification's section
Partition port budgets derives the budgets again with the measured skew from these and the
partition's own port slacks.

The clock entry of a partition
------------------------------

The interface skew stays at 392 ps (``scripts/interface_skew.sh``, SKEW FAIL, the figures
of runs/10). runs/09 left a gap of about 270 ps unexplained between a partition's latency as
the partition alone gives it and as the flat analysis gives it. The new
``scripts/clock_entry.sh`` times one partition's clock entry three ways, one STA session
each, on the sign-off extractions of both levels (u_partition_2, port register of
``drift_offset[5]``, slow corner, early/late):

.. code-block:: text

   alone  clk port, sg13g2_buf_4 drive  slew 411 ps
          delaybuf_30_clk/A             268/ 297 ps, slew 428 ps
          clkbuf_0_clk/A                352/ 389 ps, slew 506 ps
          port register                2035/2250 ps
   view   top driver (delay buf_8)     1917/2119 ps, slew 198 ps
          clk pin                      1924/2127 ps, slew 198 ps
          view's clock tree path       1644/2142 ps over all registers; clk pin 234 fF
   flat   top driver (delay buf_8)     1862/2058 ps, slew 191 ps
          delaybuf_30_clk/A            1927/2130 ps, slew 242 ps
          clkbuf_0_clk/A               2011/2222 ps, slew 362 ps
          port register                3641/4024 ps, so 1779/1966 ps after the driver

Alone, the register is clocked 2,142 ps (midway) after the port. Flat, it is clocked
1,872 ps after the top's driver, which is 270 ps less. The cause is the first of the three
candidates: ``constraints/tdi_partition.sdc`` drives every input, ``clk`` included, with
an sg13g2_buf_4 when the partition is timed alone. That buf_4 drives the clock port's
258 fF (the wire to the first two buffers) and reaches clkbuf_0_clk 352/389 ps after the
port with a 506 ps slew. Flat, the top's buf_8, whose delay is already counted before the
pin, reaches it 149/164 ps after its output with a 362 ps slew. The view is written with ``clk`` ideal, so the top does not see the buf_4.
The balancing ECO of runs/09 took the partition's latency from the partition alone and
added it to the top's pin arrival, so it counted a driver twice.

The other two candidates were measured too. The wire from the partition's pin to its first
buffer gives 149/164 ps flat, so the pin's driver and slew move every register, but the view
states a 234 fF pin load, and the top's driver sees it. The chain of up to eight buf_8 in
front of each pin delivers a 191 to 198 ps slew, which is within the limits. Neither
explains the gap. What limits the skew itself is unchanged: the partition pins are driven
1,960 to 2,163 ps, each partition's port registers spread 312 ps, and the top's interface
registers 290 ps, and the top's tree step aligns the partitions by the midpoint of the
view's earliest and latest register (1,893 ps), not by the port registers.

With the cause known, a fourth attempt replaced the delay chains by a clock entry built by
script (a root buffer beside each partition's pin, the pin's real slew in the partition's
constraints, an H-tree at the top, balancing of both sides). It is recorded in runs/14: the
pins matched within 10 ps and the gap closed, but 270 ps of skew remained at global
routing, so it was stopped there and stays out of the build (``CLOCK_ENTRY=1``).

Rebuild after the clock-entry merge
-----------------------------------

Merging the clock-entry attempt (runs/14) changed files that the frozen flow reads
(``constraints/tdi_partition.sdc``, both levels' ``config.mk`` and ``clock.tcl``,
``flow/common/abstract.tcl``), with the new behaviour behind ``CLOCK_ENTRY=1``. ``make
top-eco FLOW_THREADS=8`` on a clean worktree of a97b006 gave the closure-ECO figures above
to the last digit at both levels, the same partition timing views byte for byte, and the
same GDS content at both levels (KLayout's layout comparison; the files differ only in
their time stamps). So the sign-off runs above stand for the merged scripts.

Not run
-------

The sign-off figures above are of the frozen clocking. The clock-entry attempt was not
routed or signed off.
