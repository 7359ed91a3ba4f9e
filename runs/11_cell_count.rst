Cell count against the planned size
===================================

The requirements estimate the block at 78,000 cells: four partitions of 16,000 and a top
of 14,000. The synthesized netlists add up to 108,684 (4 x 25,687 + 5,936), and the final
databases hold 130,870 cells besides macros and fill. This run counts each level's own
cells by kind, synthesizes the partition at both lane settings, and shows where the
difference comes from.

Runs
----

The databases are those of a rebuild of ``main`` at ba5c55a by ``make top-eco``, whose RTL
(frozen at 350b753), constraints and flow settings are the same as this branch's. For each
level, ``scripts/cell_count.tcl`` read the synthesized database, the placed one
(``3_place.odb``), the clock tree's (``4_cts.odb``) and the final one after the closure
ECO (``6_final.odb``), one OpenROAD session each. ``make cell-count`` runs it on both
final databases.

The partition was synthesized at both lane settings with the flow's own synthesis, into
build folders of their own:

.. code-block:: text

   make partition-synth FLOW_BUILD=build/synth_lanes2 FLOW_THREADS=1 VERILOG_DEFINES="-D TDI_LANES2"
   make partition-synth FLOW_BUILD=build/synth_lanes3 FLOW_THREADS=1

The two-lane run has two ``u_lane`` instances in its elaborated design and the three-lane
run three, so the define reached ``read_slang``. The three-lane count, 25,687, is the
frozen design's recorded figure.

The script sorts each instance by its master and name. Synthesis names its cells ``_N_``,
the resizer names its buffers by purpose (``place``, ``fanout``, ``wire``, ``rebuffer``,
``input``, ``output``, ``hold``), and the closure ECOs name theirs ``eco``. A buffer or
inverter on a net of type CLOCK counts as clock tree, the dummy loads of the tree builder
among them.

Results
-------

.. list-table:: Partition cells by kind (macros and fill left out)
   :header-rows: 1

   * - kind
     - synthesis, 2 lanes
     - synthesis, 3 lanes
     - placed
     - final (after ECO)
   * - flip-flops
     - 2,157
     - 2,489
     - 2,489
     - 2,489
   * - clock gates
     - 3
     - 4
     - 4
     - 4
   * - combinational logic
     - 15,866
     - 21,000
     - 21,000
     - 21,000
   * - buffers from synthesis
     - 1,686
     - 2,192
     - 0
     - 0
   * - clock buffers and inverters
     - 0
     - 0
     - 0
     - 922
   * - port buffers
     - 0
     - 0
     - 123
     - 123
   * - repair buffers
     - 0
     - 0
     - 3,527
     - 3,593
   * - hold cells
     - 0
     - 0
     - 0
     - 1,044
   * - tie cells
     - 2
     - 2
     - 1,257
     - 1,257
   * - antenna diodes
     - 0
     - 0
     - 0
     - 178
   * - **total**
     - **19,714**
     - **25,687**
     - **28,400**
     - **30,610**
   * - fill and decap (not counted)
     - 0
     - 0
     - 0
     - 186,831

.. list-table:: Top cells by kind, its own instances (the four partitions left out)
   :header-rows: 1

   * - kind
     - synthesis
     - placed
     - final (after ECO)
   * - flip-flops and clock gates
     - 1,376
     - 1,376
     - 1,376
   * - combinational logic
     - 4,093
     - 4,093
     - 4,093
   * - buffers from synthesis
     - 465
     - 0
     - 0
   * - clock buffers and inverters
     - 0
     - 0
     - 462
   * - port and repair buffers
     - 0
     - 1,374
     - 1,387
   * - hold cells
     - 0
     - 0
     - 260
   * - tie cells
     - 2
     - 172
     - 172
   * - antenna diodes
     - 0
     - 0
     - 680
   * - **total**
     - **5,936**
     - **7,015**
     - **8,430**

.. list-table:: Block cells, besides macros and fill
   :header-rows: 1

   * - count
     - partitions
     - top
     - block
   * - estimate (requirements)
     - 4 x 16,000
     - 14,000
     - 78,000
   * - synthesis
     - 4 x 25,687
     - 5,936
     - 108,684
   * - placed
     - 4 x 28,400
     - 7,015
     - 120,615
   * - final
     - 4 x 30,610
     - 8,430
     - 130,870

Cause
-----

The 52,870 cells above the estimate come from four sources, and they add up exactly:

.. list-table::
   :header-rows: 1

   * - source
     - per partition
     - block
   * - third resampler lane (synthesis, 3 lanes against 2)
     - +5,973
     - +23,892
   * - two-lane partition synthesis above 16,000
     - +3,714
     - +14,856
   * - implementation (ties, repair, clock tree, hold, diodes, less synthesis buffers)
     - +4,923
     - +19,692
   * - top: synthesis below 14,000, then its own implementation
     -
     - -8,064 and +2,494
   * - **total**
     -
     - **+52,870**

The largest part is the lane count. The estimate is for the planned two lanes, while the
product setting is three, chosen at the first synthesis as the setting nearer 16,000 by
that synthesis's count (see runs/01). The flow's synthesis counts more than that script
did at both settings (19,714 and 25,687 against 13,843 and 17,751). The flow maps to the
slow Liberty with an 8,474 ps target for ABC and keeps ABC's buffers until the floorplan
removes them, whereas runs/01 used the typical Liberty. Which of these makes the
difference was not isolated.

Even at two lanes the partition has more gates and fewer registers than the estimate
assumed. The specification's area estimate takes about a quarter of the cells as
flip-flops (4,000 of 16,000). The partition has 2,489 at three lanes and 2,157 at two,
with about 8.4 combinational cells per flip-flop at three lanes, as expected of the
lanes' 4-tap multiply-adds and the accumulator's adders.

The physical flow adds cells that a synthesis count leaves out, in the same proportion at
every stage:

- Tie cells, 1,257 per partition. The floorplan inserts one tie cell per tied pin
  (``RSZ-0042 Inserted 931 tie sg13g2_tielo``, ``330 tie sg13g2_tiehi``), and 1,256 of
  them hold SRAM pins: 761 BIST inputs, 320 bit-mask bits and 175 unused data bits and
  delay inputs. Of the top's 172, 160 tie the reset pins of flip-flops whose registers
  have no reset, and eight set the partitions' ``part_id`` pins.
- Repair buffers, 3,593 per partition. The kit's Liberty sets ``default_max_fanout : 8``,
  so every wider net is buffered. The timing-driven global placement reported
  ``Found 202 slew violations``, ``Found 387 fanout violations`` and
  ``Inserted 2679 buffers in 521 nets``, and the resizing step 500 more. The port
  buffers are 86 on inputs and 37 on outputs.
- The clock tree (922), hold repair (1,044 delay cells) and antenna diodes (178) come
  after placement. The ECO added five leaf buffers to the tree, 11 hold cells, nine
  repair buffers and eight diodes.
- The 2,192 buffers from synthesis are removed at the floorplan
  (``RSZ-0026 Removed 2192 buffers``), so the floorplan holds 23,495 cells and the tie
  cells.

The combinational logic and the flip-flops stay at their synthesized counts through every
stage, so the resizer and the ECOs only sized these cells.

The top is smaller than its estimate (5,936 against 14,000 at synthesis). Its placed and
final counts grow by the same kinds of cell, and routing adds 680 antenna diodes.

Unchecked
---------

The two-lane partition was synthesized only. It was not placed, so its placed and final
counts are not known. The synthesis script of runs/01 was not run again for this record,
and its figures are quoted from that record. The RTL was not changed.
