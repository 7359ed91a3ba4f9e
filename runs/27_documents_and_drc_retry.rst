Present figures in the documents, and the tops' DRC item tried again
=====================================================================

Documents
---------

Commit 4410b4a gives the present figures of releases 1.0.1 and 1.1.1 in three passages
that still gave an earlier layout's: marapi-tdi Specification, section Partition port
budgets; Integration Notes, section Clock latency and its subsection Release 1.1; and
Interface Specification, section Resets. The figures were read from the logs and views of
runs/26 in the build folder:

.. code-block:: text

   build/flat/func.slow_1p08V_125C.log   worst through the pins: setup 0.121 ns at u_partition_3 rst_n
   build/flat/func.fast_1p32V_m40C.log   worst through the pins: hold 0.158 ns at u_partition_3 pix_*
   build/views/frozen/clock_latency.txt  marapi_tdi_slow clk min 3.541 max 2.035 (rise, not derated);
                                         derated at the registers 3.36 to 4.31 ns
   build/views/frozen/marapi_tdi_latency_slow.txt  latest 4.31 at u_lane_distributor.pix_halo[41]
   build/views/lanes2/clock_latency.txt  marapi_tdi_slow clk 1.77 to 3.18 ns (derated)

No build input changed. ``.ci/run`` passed on a clean clone of f4925a4, the commit that
adds this record (CI_JOBS=8, empty HOME, exit 0 in 676 s).

The DRC item of each top, tried again
-------------------------------------

With signoff 1.6d, unchanged since runs/16, each top's DRC item ran again on the databases
of runs/26 (``signoff run signoff/NAME.toml --only drc -j 4 --out
build/signoff/drc27_NAME``, the dark-level ECO's from ``build/eco/src``), all three side by
side from 18:40:

.. code-block:: text

   marapi_tdi         OPEN  drc  2 of 3 items passed, 11028 s   this design has 8,706
   marapi_tdi_eco     OPEN  drc  2 of 3 items passed, 11030 s   this design has 8,706
   marapi_tdi_lanes2  OPEN  drc  2 of 3 items passed, 11019 s   this design has 8,763
   each: error run: klayout had not finished after 180 minutes; see drc/extra4.log

At each top the latch-up deck (extra deck 4) stopped at the time-out again. The main decks
(front, back), the wells check and extra decks 0, 1, 2, 3 and 5 wrote 0 markers, and
``gds/wires`` and ``gds/cells`` passed. The ``tool:`` rows stay open, with this try added.
