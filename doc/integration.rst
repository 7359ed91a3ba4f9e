=============================
marapi-tdi Integration Notes
=============================

``marapi_tdi`` is a hard block of about 4,790 x 1,900 um (die area 4,790.40 x 1,901.34 um)
with its long side to the south, where the link deserializer and the framer abut it. It
is built in IHP SG13G2 for 118 MHz, and it holds four copies of the hardened partition
``tdi_partition``. The function and the port behaviour are given in the marapi-tdi
Specification and the Interface Specification.

Pins
====

Every signal pin lies on the south edge, on Metal2 at a 4.8 um pitch, in groups about
19 um apart. Within a group, bus bits ascend from west to east, and each scan chain's
``scan_in`` and ``scan_out`` pins stand together. The ingress follows the deserializer's
lane order and the output the framer's bit order.

.. list-table:: South-edge pin order, west to east
   :header-rows: 1
   :widths: 16 58 26

   * - group
     - pins, in order
     - position
   * - framer
     - ``out_valid``, ``out_sol``, ``out_ready``, ``out_data[0]`` to ``out_data[31]``,
       ``sts_overflow``, ``sts_clamped``, ``sts_line_cut``
     - from 53.76 um, at the west end of partition 0
   * - partition 0
     - ``in_data[0]`` to ``in_data[23]`` (lanes 0 and 1), chains 0 to 3
     - after the framer group
   * - partition 1
     - ``in_data[24]`` to ``in_data[47]`` (lanes 2 and 3), chains 4 to 7
     - centred under partition 1
   * - middle
     - ``in_valid``, ``in_sol``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, chains
       16 to 18
     - ``clk`` at 2,395.20 um, the middle of the edge
   * - partition 2
     - ``in_data[48]`` to ``in_data[71]`` (lanes 4 and 5), chains 8 to 11
     - after the middle group
   * - partition 3
     - ``in_data[72]`` to ``in_data[95]`` (lanes 6 and 7), chains 12 to 15
     - centred under partition 3
   * - metrology
     - chain 19, ``met_clk``, ``met_rst_n``, ``met_valid``, ``met_ready``,
       ``met_data[0]`` to ``met_data[31]``
     - at the east end, to 4,756.32 um

The view ``marapi_tdi_pins_south.txt`` gives every pin with its centre and layer. It is
the file from which the floorplan places the pins, and ``make views`` checks that the
block's abstract holds them in the same order.

The partition's signal pins all lie on its south edge, facing the top's logic strip, in
``tdi_partition_pins_south.txt``. That view is read from the partition's abstract by
``scripts/lef_pin_order.py``. From west to east they run from the ``res_`` outputs
(``res_data[0]`` at 157.44 um) through the ``pix_`` inputs, ``clk`` at 575.04 um, the
controls and scan pins, and the ``drift_`` inputs, to the ``cfg_`` inputs (``cfg_valid``
at 963.84 um).

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - pin
     - functional mode
     - scan shift
   * - ``clk``
     - 118 MHz (8.474 ns) from the deserializer
     - 20 MHz (50 ns)
   * - ``met_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 20 MHz (50 ns)
   * - ``rst_n``
     - core reset, active low, asserted asynchronously
     - bypasses the synchronizers while ``test_mode`` is high
   * - ``met_rst_n``
     - metrology reset, active low, asserted asynchronously
     - as ``rst_n``
   * - ``test_mode``
     - 0, static
     - 1
   * - ``scan_en``
     - 0
     - 1

Both resets are released through synchronizers inside the block, so you can release them
at any time and in any order. Hold each pin low for at least 4 ns, as given in the
Interface Specification, section Resets, which also gives the timing of each reset alone
and of the first access after it.

Port budgets
============

The budgets are the specification's locked limits. They count from the mean clock arrival
at the block's registers. Inputs are driven by an ``sg13g2_buf_4``, and outputs load 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 15 15

   * - ports
     - mode
     - clock
     - input delay
     - output delay
   * - ``in_valid``, ``in_sol``, ``in_data``
     - func
     - clk
     - 3.8 ns
     -
   * - ``out_valid``, ``out_sol``, ``out_data``
     - func
     - clk
     -
     - 3.4 ns
   * - ``out_ready``
     - func
     - clk
     - 3.8 ns
     -
   * - ``met_valid``, ``met_data``, ``met_rst_n``, ``met_ready``
     - func
     - met_clk
     - 10 ns
     - 10 ns
   * - every other port (``rst_n``, ``test_mode``, ``scan_en``, ``sts_*``)
     - func
     - clk
     - 3.8 ns
     - 3.4 ns
   * - every port (chain 19 on met_clk, the rest on clk)
     - shift
     - clk, met_clk
     - 20 ns
     - 20 ns

The partition's budgets are written by ``make views`` from its constraints into
``tdi_partition_budgets.csv``, one row for each bus and mode. In functional mode every
input and output has 4.0 ns against clk, except ``res_ready`` with 2.5 ns, and every
minimum is 0. In scan shift every port has 20 ns. The ``reference_pin`` column names the
register that stands nearest the mean clock arrival at the slow corner, from which the
delays count. The derivation of the split is given in the marapi-tdi Specification,
section Partition port budgets. You need these budgets only if you build another top
level around the partition's views.

Output stream
=============

An output line is 512 beats, but ``out_valid`` can fall anywhere inside a line. With
``out_ready`` high, a line takes up to about 551 cycles, with three lanes and lines back to
back, and stays within the 576-cycle line. The framer must therefore accept gaps inside a
line.

Views
=====

``make views`` writes the hand-off views of the frozen design into ``build/views/frozen``,
with ``manifest.txt``, which lists every file with its size and SHA-256. The views come
from each level's final database after its closure ECO and from the sign-off run of each
level in ``build/signoff``. Each timing view is written in a session of its own with one
corner loaded, so that the fast view keeps its own delays.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - files
     - source
   * - GDS
     - ``tdi_partition.gds``, ``marapi_tdi.gds``
     - the final layout. The top's GDS holds the four partitions.
   * - netlist
     - ``tdi_partition.v``, ``marapi_tdi.v``
     - the final netlist, with scan and the clock tree. The top's netlist holds the
       partitions as macros.
   * - LEF
     - ``tdi_partition.lef``, ``marapi_tdi.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, so every layer
       that the level uses is blocked over its whole area.
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``write_timing_model`` on the final database with the flow's own extraction, the
       clock ports driven ideally. The top's views read the partition's views.
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - sign-off's extraction of each corner, on which the timing figures of the README
       rest. The top's SPEF holds the top's own nets.
   * - SDC
     - ``<level>_<mode>_<corner>.sdc`` for the modes ``func`` and ``shift``
     - sign-off's effective constraints of that mode and corner, written by OpenSTA from
       the level's constraints with the mode fixed. The budgets' reference register is
       resolved in them, so they need no other file. The corners differ only in that
       register.
   * - pin orders
     - ``marapi_tdi_pins_south.txt``, ``tdi_partition_pins_south.txt``
     - section Pins above.
   * - budgets
     - ``tdi_partition_budgets.csv``
     - section Port budgets above.
   * - clock latency
     - ``clock_latency.txt``, ``marapi_tdi_latency_<corner>.txt``
     - section Clock latency below.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
kit's SRAM views exist at all three corners, so no figure rests on a typical-only model.
Note that the kit characterizes the fast SRAM views at -55 C.

The timing views rest on the flow's single extraction, while the SPEF handed over is
sign-off's, which extracts each corner, so a path timed through a view can differ from the
same path in sign-off. The top's views time the partitions through the partition's views,
which are an abstract of them. The top's figures for paths into or out of a partition
are therefore estimates. The flat figures across both levels are given in the README.

The ECO's views
---------------

``make eco-views`` writes the same set for the dark-level ECO into ``build/views/eco``, and
adds the ECO's scripts and patches under ``scripts/`` there. It takes the ECO's results
from these variables, and stops before writing anything if one of its inputs is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - content
   * - ``ECO_PARTITION_FINAL``
     - the ECO'd partition's ``6_final.gds``, ``6_final.v`` and ``6_final.odb``
   * - ``ECO_PARTITION_VIEWS``
     - its ``tdi_partition.lef`` and timing views
   * - ``ECO_TOP_FINAL``
     - the top's final results around the ECO'd partition
   * - ``ECO_TOP_VIEWS``
     - the top's abstract, timing views and latency reports, which
       ``make eco-top-abstract`` writes from ``ECO_TOP_BUILD`` (flow variant
       ``ECO_TOP_VARIANT``) against ``ECO_PARTITION_VIEWS``
   * - ``ECO_CONSTRAINTS``
     - the constraints of the patched copy, ``build/eco/src/constraints`` by default

The sign-off runs are taken from ``build/signoff/tdi_partition_eco`` and
``build/signoff/marapi_tdi_eco``. The defaults point at the results of ``make
partition-dark-eco``, ``make partition-dark-views`` and ``make top-dark-eco``. The ECO'd
partition is signed off (runs/18) and its own views (``make partition-dark-views``) are
written from that database. The top with it is the frozen top's routed database built again
on the ECO partition's abstract; no top cell changed, since the top meets its timing and
electrical limits with the ECO partition's views (runs/18). ``make eco-top-abstract`` and
``make eco-views`` wrote the set of runs/18, 48 files with the manifest. The pins, the pin
orders, the supply pins, the outlines and the partition's port budgets (its SDC is not
patched) are those of the frozen design.

Clock latency
=============

The timing views state the clock latency of each level as the ``min_clock_tree_path`` and
``max_clock_tree_path`` of its clock pins. ``clock_latency.txt`` lists them. The figures
below are for a rising edge, without the 5% on-chip variation derates, from release
1.0.1's views (runs/26).

.. list-table:: Clock tree path stated by the views, in ns
   :header-rows: 1

   * - view
     - corner
     - ``clk`` min
     - ``clk`` max
     - ``met_clk`` min
     - ``met_clk`` max
   * - ``tdi_partition``
     - slow
     - 1.644
     - 2.142
     -
     -
   * - ``tdi_partition``
     - typical
     - 1.117
     - 1.423
     -
     -
   * - ``tdi_partition``
     - fast
     - 0.825
     - 1.077
     -
     -
   * - ``marapi_tdi``
     - slow
     - 3.541
     - 2.035
     - 0.470
     - 0.493
   * - ``marapi_tdi``
     - typical
     - 2.275
     - 1.350
     - 0.304
     - 0.322
   * - ``marapi_tdi``
     - fast
     - 1.596
     - 0.977
     - 0.212
     - 0.228

The partition's figures cover its registers and SRAM clock pins. Do not use the top's
``clk`` figures as they stand. ``write_timing_model`` picks the earliest and the latest
register with each partition's own tree counted in, but where that register is inside a
partition it writes only the arrival at the partition's ``clk`` pin. At every corner the
maximum is such an arrival, so it comes out below the minimum. Use instead the latency that
``make views`` reports with the partitions' trees counted in
(``marapi_tdi_latency_<corner>.txt``), which includes the 5% derates.

.. list-table:: Latency of ``clk`` at the block's registers, partitions included, in ns
   :header-rows: 1

   * - corner
     - earliest register
     - latest register
   * - slow
     - 3.36 (top, ``u_drift_unit``)
     - 4.31 (top, ``u_lane_distributor``)
   * - typical
     - 2.16 (top, ``u_drift_unit``)
     - 2.84 (in ``u_partition_2``, its ``clk`` pin at 1.42)
   * - fast
     - 1.52 (top, ``u_drift_unit``)
     - 2.10 (in ``u_partition_2``, its ``clk`` pin at 1.03)

The block's port budgets count from the mean arrival at its own registers, so balance your
clock tree to the ``clk`` pin against that insertion delay, not against the pin. The
interface clock skew inside the block is 206 ps, 305 ps with the dark-level ECO, against
the 100 ps target (runs/26), and stands open in ``signoff/pending``. The ``met_clk`` tree
is local to the east end.

Release 1.1
-----------

``make lanes2-views`` writes the two-lane derivative's views, 48 files with the manifest,
to ``build/views/lanes2``. There the top's timing views state the latency of ``clk`` with
the partitions' trees counted in, as ``make views`` reports it for release 1.0 (derated),
so the top's ``clk`` figures can be used as they stand. From release 1.1.1's views
(runs/26):

.. list-table:: Latency of ``clk`` at the derivative's registers, partitions included, in ns
   :header-rows: 1

   * - corner
     - earliest
     - latest
   * - slow
     - 1.77 (in ``u_partition_0``, its ``clk`` pin at 0.97)
     - 3.18 (in ``u_partition_1``, its ``clk`` pin at 1.11)
   * - typical
     - 1.21 (in ``u_partition_0``, its ``clk`` pin at 0.65)
     - 2.19 (in ``u_partition_1``, its ``clk`` pin at 0.75)
   * - fast
     - 0.89 (in ``u_partition_0``, its ``clk`` pin at 0.47)
     - 1.64 (in ``u_partition_1``, its ``clk`` pin at 0.55)

The partition view states 0.794 to 2.068 ns at the slow corner for its own tree. The
derivative's interface clock skew is 202 ps against the 100 ps target (runs/26).

Supplies
========

``VDD`` and ``VSS`` are the block's only supply pins. They are horizontal TopMetal2 straps,
6 um wide, that run across the whole width of the block to its west and east edges, 41 for
``VDD`` and 42 for ``VSS``, each net at a 45.36 um pitch and the two nets interleaved.
Connect every strap to your grid. Inside, the top's grid joins each partition's TopMetal1 straps (4 um wide,
upright, each net at a 50.4 um pitch), which carry its own Metal5 grid down to the cells
and the SRAMs' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The SRAM array supply is
joined to ``VDD`` inside each partition.

The static IR drop limit of 3% per rail is split between the levels, because their drops
add: 1.0% for the top and 2.0% inside each partition. These shares cover the drop inside
the block, from its TopMetal2 straps to the cells and macros, and the chip's own drop up to
those straps comes on top. Sign-off measured 0.05% at the top (0.54 mV on ``VDD``,
0.56 mV on ``VSS``) and 0.11% in the partition (1.28 mV on ``VDD``, 1.21 mV on ``VSS``), at
the workload's power of 191.6 mW for the block. Both figures take every strap of the level
as fed over its whole length. If you feed the straps only at the west and east edges, each
strap's own resistance (about 11.6 ohm end to end at 0.0145 ohm a square) adds about
5.7 mV (0.47%) at its middle at the workload's 160 mA. That figure is an estimate, which
assumes the current spread evenly over the 41 straps and along them. It still leaves the
top within its 1.0%.

Configuration after reset
=========================

The block comes out of a core reset with zero drift, ROW_ENABLE at 0xF and every status
clear. Configure it through the metrology port before the first start of line:

1. Wait until ``met_ready`` is high.
2. Write ROW_ENABLE (address 0x100) only if some rows must be disabled, that is if the
   value is not 0xF.
3. Send a drift sample with the current interferometer reading.
4. Write CLEAR (address 0x000) with 0x7 to clear the three statuses.

Let the last word transfer at least 100 clk cycles before the first ``in_sol`` beat. The
first line after a reset is a priming line, and the next line, the first to feed an output,
then uses these values. If the ingress is already running, the values are used from the
second line start after they are committed. After a metrology reset alone the block keeps
its drift, registers and statuses, and the same sequence brings them to a known state.

With the dark-level ECO, DARK_OFFSET_0 to DARK_OFFSET_3 (0x101 to 0x104) come out of a core
reset at 0 and are written in step 2 where the sensor needs them. Their rule differs from
the others: a line uses the offsets live at its own start, so a write that lands at least
100 cycles before ``in_sol`` is used by that line, not the one after. A metrology reset
alone keeps them.
