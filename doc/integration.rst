=============================
marapi-tdi Integration Notes
=============================

``marapi_tdi`` is a hard block of about 4,790 x 1,900 um (die area 4,790.40 x 1,901.34 um)
with its long side to the south, where the link deserializer and the framer abut it. It
is built in IHP SG13G2 for 118 MHz. These notes give what you need to place it in the
chip: its pins, the clocks and resets you provide, the port budgets, the views that the
build hands over, the configuration after a reset and the block's share of the IR drop.
The function and the port behaviour are given in the marapi-tdi Specification and the
Interface Specification.

Pins
====

Every signal pin lies on the south edge, on Metal2 at a 4.8 um pitch, in groups about
19 um apart. Within a group, bus bits ascend from west to east, and each scan chain's
``scan_in`` and ``scan_out`` pins stand together. The supply pins are the TopMetal2
straps that run across the whole die.

.. list-table:: South-edge pin order, west to east
   :header-rows: 1
   :widths: 16 58 26

   * - group
     - pins, in order
     - position
   * - framer
     - ``out_data[0]`` to ``out_data[31]``, ``out_ready``, ``out_sol``, ``out_valid``,
       ``sts_clamped``, ``sts_line_cut``, ``sts_overflow``
     - from the west end of partition 0
   * - partition 0
     - ``in_data[0]`` to ``in_data[23]`` (lanes 0 and 1), chains 0 to 3
     - after the framer group
   * - partition 1
     - ``in_data[24]`` to ``in_data[47]`` (lanes 2 and 3), chains 4 to 7
     - centred under partition 1
   * - middle
     - ``in_valid``, ``in_sol``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, chains
       16 to 19
     - ``clk`` at the middle of the edge
   * - partition 2
     - ``in_data[48]`` to ``in_data[71]`` (lanes 4 and 5), chains 8 to 11
     - after the middle group
   * - partition 3
     - ``in_data[72]`` to ``in_data[95]`` (lanes 6 and 7), chains 12 to 15
     - centred under partition 3
   * - metrology
     - ``met_clk``, ``met_rst_n``, ``met_valid``, ``met_ready``, ``met_data[0]`` to
       ``met_data[31]``
     - at the east end

The order follows the deserializer's lanes and the framer's bits. The pin order view gives
the position of every pin.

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
at any time and in any order, and a pulse of any length is taken. The timing of each reset
alone and of the first access after it is given in the Interface Specification, section
Resets.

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

Output stream
=============

An output line is 512 beats, but ``out_valid`` can fall for a cycle inside a line where
the block changes from one partition's columns to the next. With ``out_ready`` high, a
line took 513 to 516 cycles in the testbench runs, and the output line period stays within
the 576-cycle line. The framer must therefore accept gaps inside a line.

Views
=====

``make views`` builds the hand-off views of both levels from the databases after their
closure ECOs and copies them to ``build/views``. Each timing view is written in a session
of its own, one corner at a time, so that the fast view keeps its own delays.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - content
     - file
   * - SDC
     - constraints for the modes ``func`` and ``shift``, one file per level
     - ``marapi_tdi.sdc``, ``tdi_partition.sdc``
   * - pin orders
     - the south-edge pin order of the block above, with positions, from the top's
       floorplan; the partition's south-edge pin order, read from its abstract by
       ``scripts/lef_pin_order.py``
     - ``marapi_tdi_pins_south.txt``, ``tdi_partition_pins_south.txt``
   * - netlist
     - each level's final netlist; the top's holds the four partitions as macros
     - ``marapi_tdi.v``, ``tdi_partition.v``
   * - LEF
     - each level's abstract
     - ``marapi_tdi.lef``, ``tdi_partition.lef``
   * - Liberty
     - one timing view per corner (slow, typical, fast) for each level
     - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
   * - SPEF
     - each level's extracted parasitics from the flow's extraction
     - ``marapi_tdi.spef``, ``tdi_partition.spef``
   * - GDS
     - each level's layout; the top's holds the four partitions
     - ``marapi_tdi.gds``, ``tdi_partition.gds``

The partition's signal pins all lie on its south edge, facing the top's logic strip, and
its supply pins on TopMetal1 across its area.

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

Power
=====

The static IR drop limit of 3% per rail is split between the levels, because their drops
add: 1.0% for the top and 2.0% inside each partition. These shares cover the drop inside
the block, from its TopMetal2 supply straps to the cells and macros. The chip's own drop
up to those straps comes on top.
