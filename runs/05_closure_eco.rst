Closure ECO of the partition, first round
=========================================

``make partition-eco`` took the routed partition before fill (sign-off 1: setup -0.191 ns,
hold -0.106 ns, 52 slew and 8 capacitance misses, scan-out ports without buffers). Its
extraction uses sign-off's rules, and the figures before the ECO equal sign-off's to the
picosecond. 46 minutes on 6 threads.

======================================= ======== ======== =========== =========== ===== === ======
stage                                   setup    TNS      hold slow   hold fast   slew  cap fanout
======================================= ======== ======== =========== =========== ===== === ======
routed, before the ECO                  -0.191   -1.250   -0.106      -0.052      52    8   10
repair_design, 20% margins              -0.191   -1.160   -0.106      -0.052      4     4   0
repair_timing setup, margin 0.15        +0.156   0        -0.106      -0.052      4     4   0
repair_timing hold, margin 0.05         +0.156   0        +0.180      +0.052      3     4   0
routed ECO, extracted                   -0.878   -8.601   +0.184      +0.048      0     1   3
======================================= ======== ======== =========== =========== ===== === ======

Hold and the electrical misses closed, but setup fell after routing:

.. code-block:: text

   8    0.275    1.737    1.321    9.510 ^ fanout12379/X (sg13g2_buf_1)
   8    0.239    1.506    1.287    7.283 ^ fanout12397/X (sg13g2_buf_1)

The flow's ten fanout misses before the ECO were antenna diodes, which sign-off does not
count as fanout. repair_design buffered them anyway with small buffers, whose routed loads
(up to 275 fF) were far above the placement estimate that the pre-route judgement used.
The next round leaves the diode nets to the fanout limit that sign-off applies and resizes
those buffers; sign-off has not been run on this database.
