First sign-off runs of both levels
==================================

The routed partition (RTL at commit eb1da60, flow at commit ada0ed2) and the routed top
(built on the partition's timing views from its routed database) went through
``signoff run`` with every check. Both runs were stopped during DRC, after more than 40
minutes in the kit's extra rules, once the closure ECO had made their layouts stale; every
other check had reached its verdict. The extra rules are since left out
(``extra_rules = false``), as a release above 10,000 cells does.

Partition
---------

Passed: lock, design, size, crossings, equiv, rtl, bench, coverage, mutants, placement,
antenna, parasitics, corners, grid, routing, macros, power, ir, constrained, sdc,
exceptions, lvs. DRC: the front-end, back-end and well decks and four of the six extra
decks found nothing; two extra decks did not finish.

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.19119 ns, g_lane[1].u_lane.out_value[9] to
                 g_acc_bank[0].u_acc_bank.u_macro/B_DIN[14]; 17 of 5238 endpoints miss
                 hold/func/slow_1p08V_125C: -0.10624 ns, u_phase_generator.write_data[4] to
                 u_phase_table.u_macro/A_DIN[4]; 3 of 5238 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 52 pins over; worst 2.93 ns (at most 2.507)
                 capacitance/func/slow_1p08V_125C: 7 pins over; worst tap_valid Q 355.1 fF (at most 300)
                 port_buffers: scan_out[0..3] meet logic with no buffer
   FAIL  clocks  slew/func/typ_1p20V_25C: 250.05 ps (at most 150) at u_accumulator.result[16]/CLK
   FAIL  structure   12 unread inputs: cfg_data[15:4]
   FAIL  gatesim     async_fifo.sv:103 assertion from a random start (seed 3)

The flow's own extraction had read +0.24 ns of setup; sign-off's reads the SRAM write
paths about 0.4 ns slower. The causes and what followed:

- Setup, hold, slew, capacitance and the scan-out buffers are repaired by a scripted
  closure ECO on the routed database (``make partition-eco``).
- ``cfg_data[15:4]`` is reserved: ROW_ENABLE takes four bits. It is listed under
  ``[[allow]]`` with that reason.
- The FIFO's overrun assertion fired at the first metrology clock edge from a random
  start, on a level that the reset was about to clear; it is now disabled while the
  write side is in reset (commit ebe1fd4).

Top
---

Passed: lock, design, size, equiv, rtl, bench, coverage, placement, antenna, grid,
parasitics, routing, macros, constrained, clocks, exceptions, sdc, power, and slack in
every mode at every corner. Not reached: ir, mutants, drc, goals, levels.

.. code-block:: text

   FAIL  crossings   173 crossings with no [[crossing]] entry (the metrology FIFO and its resets)
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 6 pins over; worst 673 fF (at most 600)
                     port_buffers: scan_out[16..19]
   FAIL  structure   12 unread inputs: met_data[27:16]
   FAIL  gatesim     accumulator.sv:535 assertion from a random start (seed 3)
   ERROR lvs         inside/tdi_partition: nothing shows that this macro is clean

- The five metrology crossings and the unused metrology bits are listed with reasons.
- The partitions are simulated as RTL at the top; fed by the top's synchronized reset,
  a partition saw no falling reset edge when that reset started low, and its assertions
  fired at the first clock edge. The partitions now take the reset pin and synchronize it
  themselves (commit 350b753).
- ``lvs`` needs a partition run in which drc and lvs passed on the same GDS.
