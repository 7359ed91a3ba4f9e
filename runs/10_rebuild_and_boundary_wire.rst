Rebuild on a new machine, partition sign-off 5, and the boundary wire measured again
=====================================================================================

The build folder was empty on a new machine, so every result was built again from the
committed files: ``make top-eco`` (8 threads) ran the partition from synthesis through its
closure ECO, its three timing views one corner a session, and the top from synthesis
through its closure ECO, in 33 minutes (11:35 to 12:08). ``.ci/run`` on a clean worktree
of 90a3bc8, with an empty HOME and 4 threads, passed in 9 minutes 5 seconds.

Partition sign-off 5 (``signoff run signoff/tdi_partition.toml -j 4``):

.. code-block:: text

   SIGNOFF PASS tdi_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.089564 hold_slack_ns=0.018841 synth_cells=25687
            cell_area_um2=4.3615e+05 power_mw=43.47 wire_length_um=1.6482e+06

These are the figures of partition sign-off 4 (runs/07) to the last digit, so the
rebuild reproduced the partition. The top's closure ECO reported slow setup +0.375 ns
and fast hold +0.079 ns on its own extraction, as before.

Top sign-off 7 (``signoff run signoff/marapi_tdi.toml -j 8``, started 14:28): when this
record was written (16:56), 26 checks had passed and the DRC decks were still running
(the latch-up deck stops at the 180-minute time-out at patience 1). It has no verdict
here; the session ended it unfinished at 17:08. Sign-off 6 (runs/09) stays the top's last
verdict. The sign-off command (version 1.6) again ran the kit's latch-up deck (extra deck
4, LU.c and LU.c1) flat on one core (its command line: run_mode=flat, threads=1); it had
not ended after 2 h 29 min when the run was ended, so the tool row for the top's DRC
stays.

Own checks on the rebuilt layouts, with the sign-off runs' extractions:

.. code-block:: text

   scripts/flat_timing.sh   func slow: setup +0.090 ns, hold +0.162 ns
                            shift slow: setup +6.141 ns, hold +0.162 ns
                            func fast: setup +2.708 ns, hold +0.026 ns
                            shift fast: setup +7.620 ns, hold +0.026 ns
                            FLAT PASS
   scripts/interface_skew.sh  clock pins driven at 1960..2163 ps; largest difference
                            392 ps at u_partition_2/drift_offset[5] (top 4224 ps,
                            partition 3832 ps); SKEW FAIL

The boundary wire
-----------------

runs/09 reported that a flat OpenSTA session that reads the top's extraction and then a
partition's with ``read_spef -path`` gave the net from the top's clock driver to the
partition's first clock buffer no wire delay. That was measured again on the rebuilt
design, with the sign-off runs' slow extractions and the netlists that
``interface_skew.sh`` writes:

.. code-block:: text

   read the way both flat scripts read:  partition_0_clock_delay_43445/X   1964/2171 ps (early/late)
                                         u_partition_0/clkbuf_0_clk/A      2122/2345 ps
                                         u_partition_0/delaybuf_30_clk/A   2038/2253 ps

So the scripts as committed do give this net its wire: 158/174 ps to the first buffer.
As a cross-check, one flat SPEF was written in which each net that crosses a partition's
edge is a single RC network (the top's wire, joined at the pin to the partition's). It
gave the same arrivals to the picosecond, and the same 392 ps skew with every register
arrival unchanged. It left four more drivers unannotated (an output buffer whose port
the top leaves open), so it was not kept.

The finding of runs/09 therefore does not hold for the committed scripts on the committed
design: their flat timing and skew figures are not optimistic on the boundary. The probe
of runs/09 was run on the balancing trial's copies, and why it saw no wire there was not
found (not run again). The remaining gap in that trial, between the partition's latency
timed alone and flat, is therefore not explained by the scripts and stays open.
