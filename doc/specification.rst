========================
marapi-tdi Specification
========================

Design
======

marapi-tdi is the rotation and scale TDI compensator of a reticle inspection sensor ASIC.
The inspection head carries four of these ASICs behind one 4,096-column hybrid TDI sensor,
and each ASIC handles 1,024 columns. Every line brings four stage rows of 12-bit pixels.
The interferometer measures stage yaw and magnification drift, which shift each column
cross-scan by a different amount. Every sample is therefore resampled cross-scan with a
4-tap, 32-phase polyphase kernel and added into the line slot of its column. Finished lines
leave on a 32-bit valid/ready stream, two columns a beat.

The block is built in IHP SG13G2 at 118 MHz (8.474 ns). The top level, ``marapi_tdi``,
holds the lane distributor, the metrology receiver, the drift unit, the configuration
decoder and the output merger. It contains four copies of one hardened partition,
``tdi_partition``, placed as ``u_partition_0`` to ``u_partition_3``. Partition p owns
columns 256p to 256p+255 and five SRAM macros, so the block holds twenty macros.

The ports, registers, packet formats and every ordering rule that you can observe at the
pins are given in the Interface Specification, and what the chip integrator needs is
collected in the Integration Notes. What has been verified, and how, is given in the
marapi-tdi Verification. This document describes the function, the
architecture that implements it and the physical plan.

Function
========

Geometry
--------

The ASIC has 1,024 columns, c = 0 to 1023. Partition p owns columns 256p to 256p+255, and
its local column is x = c - 256p. A line is four stage rows, r = 0 to 3, of 128 ingress
beats each. In beat b of row r, ingress lane l carries column 128l + b, so the line beat
index is k = 128r + b (0 to 511).

Drift
-----

The cross-scan sample position of output column c in row r is c + S/65536 columns, with

.. code-block:: text

   S = offset_r * 256 + slope_r * (c - 512)
   f = floor(S / 65536)               integer shift, -14 to 14
   phase = floor(S / 2048) mod 32     kernel phase, 5 bits

The offset ``offset_r`` is in 1/256 column and the slope ``slope_r`` in 2^-16 column per
column, so S is in 2^-16 column. The kernel reaches one column west and two columns east of
the sample, so the taps of column c are c+f-1 to c+f+2. Because each partition receives 16
halo columns from each neighbour, the shift must stay within +-14 columns (15 columns west
and 16 east with the kernel's reach).

Full drift is the largest drift that the halo allows. The shift stays within +-14 columns
and the slope reaches 28/1024 column per column (1,792 in units of 2^-16). A partition row
then moves by 255 x 1,792 / 65,536 = 6.97 columns from its first to its last column, so it
contains at most 7 integer offset steps.

The drift unit turns each interferometer sample (shift, yaw, magnification and the four
along-scan line steps) into the four rows' values:

.. code-block:: text

   slope      = clamp(mag, -1792, 1792)
   lim        = 3584 - 2 * |slope|
   offset_r   = clamp(shift + r * yaw, -lim, lim)     for r = 0 to 3
   step_r     = bit r of the line step field

``sts_clamped`` is set when either clamp acts, which it does only when a value lies
strictly outside its bound. The bound holds for every column, because
``|S| <= 256 |offset_r| + 512 |slope| <= 256 (3584 - 2 |slope|) + 512 |slope| = 14 x 65536``.

Kernel
------

The kernel is a cubic convolution with a = -0.5, scaled by 128, with h1 = 128 - h0 - h2 - h3.
The following table is the definition. The taps h0 to h3 weight pixels c+f-1 to c+f+2.

======= ===== ===== ===== =====   ======= ===== ===== ===== =====
phase      h0    h1    h2    h3   phase      h0    h1    h2    h3
======= ===== ===== ===== =====   ======= ===== ===== ===== =====
0           0   128     0     0   16         -8    72    72    -8
1          -2   128     2     0   17         -7    66    77    -8
2          -4   127     5     0   18         -7    61    83    -9
3          -5   126     8    -1   19         -6    55    88    -9
4          -6   123    12    -1   20         -6    50    93    -9
5          -7   120    16    -1   21         -5    44    98    -9
6          -8   118    20    -2   22         -4    38   103    -9
7          -9   115    24    -2   23         -4    34   107    -9
8          -9   111    29    -3   24         -3    29   111    -9
9          -9   107    34    -4   25         -2    24   115    -9
10         -9   102    39    -4   26         -2    20   118    -8
11         -9    98    44    -5   27         -1    15   121    -7
12         -9    93    50    -6   28         -1    12   123    -6
13         -9    88    55    -6   29         -1     9   125    -5
14         -9    83    61    -7   30          0     5   127    -4
15         -8    77    66    -7   31          0     2   128    -2
======= ===== ===== ===== =====   ======= ===== ===== ===== =====

Rounding
--------

With pix(g) the 12-bit pixel of global column g, and pix(g) = 0 for g < 0 or g > 1023, the
resampled value of column c is

.. code-block:: text

   v = h[phase][0] * pix(c+f-1) + h[phase][1] * pix(c+f)
     + h[phase][2] * pix(c+f+1) + h[phase][3] * pix(c+f+2)
   y = clamp((v + 64) >>> 7, 0, 4095)

The shift is arithmetic, so y is floor((v + 64) / 128) clamped to 12 bits. A row whose
ROW_ENABLE bit is 0 contributes y = 0. It still passes through the pipeline, so its timing
does not change.

Accumulation and line step
--------------------------

Row r of input line n is added into output line

.. code-block:: text

   L = n - r + step_r

where ``step_r`` (0 or 1) is the along-scan line step of that row, the same for every column
of the row. Output line L can therefore receive contributions only from input lines L-1 to
L+3. For each row r, two input lines at most (L+r-1 with step 1 and L+r with step 0) map to
L, so a column receives at most 8 contributions. Its 16-bit sum never exceeds
8 x 4,095 = 32,760 and never wraps.

Output line L is complete when row 3 of input line L+3 has been resampled, whatever
``step_3`` was. A column that received no contribution reads 0, because its slot is
cleared when the slot is opened.

Line timing
===========

A line is 512 ingress beats, with all eight lanes carrying one column each in every beat.
The line period is at least 576 cycles at 118 MHz (205 kHz) from one start-of-line beat to
the next. The ingress has no ready, and the deserializer may send all 512 beats back to
back and then idle. The 64 spare cycles of a line therefore come after row 3, and they
cannot absorb a stall in rows 0 to 2. Every row must be resampled in at most 128 cycles at
full drift, or the lag carries into row 3 and from there into the output latency.

A row is resampled once it is completely in the row buffers, because the west halo arrives
in the last 16 beats of the row. Row r is therefore resampled while row r+1 arrives, and
row 3 while the spare cycles pass and the next line's row 0 arrives.

The number of resampler lanes per partition is ``RESAMPLER_LANES``. The customer plans two
and accepts one to three. One lane needs 256 cycles per row and cannot keep a 576-cycle
line, so the legal settings are 2 and 3, and both must work. The setting is the package
constant ``tdi_pkg::RESAMPLER_LANES``, chosen at the first synthesis as the value that
brings the partition nearer its 16,000-cell estimate. That synthesis ran Yosys
(``synth -flatten``, ``dfflibmap``, ``abc``) against the typical Liberty, with the macros
left out of the count.

.. list-table:: Partition cells at the first synthesis
   :header-rows: 1

   * - RTL
     - two lanes
     - three lanes
   * - first RTL (commit f1a2207)
     - 13,856
     - 17,028
   * - after the readout change (commit 228bbbe)
     - 13,843
     - 17,751

Three lanes are the product setting. Two lanes are the other legal setting, selected by the
define ``TDI_LANES2``, and ``make lanes2`` runs the workload with it.

.. list-table:: Resampling work per partition
   :header-rows: 1

   * - quantity
     - two lanes
     - three lanes (product)
   * - columns resampled per cycle
     - 2
     - 3
   * - row work without steps
     - 128 cycles
     - 86 cycles
   * - cost of one integer offset step
     - 0 cycles
     - 0 cycles
   * - row work at full drift (7 steps)
     - 128 cycles
     - 86 cycles
   * - margin against 128 cycles per row
     - 0 cycles
     - 42 cycles
   * - line work (1,024/lanes, rounded per row)
     - 512 cycles
     - 344 cycles

The customer's line period of 1,152/lanes cycles (576 at least) sets the 576-cycle line.
With two lanes the row budget holds exactly, 128 cycles from the start of a row's pass, so
an offset step must cost no cycle. The tap
fetch therefore reads four columns a cycle into a buffer ahead of the lanes, which consume
two or three, and a step only moves the window within that buffer.

Units
=====

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - function
   * - lane distributor
     - ``lane_distributor``
     - Registers the eight lanes at the pins, counts beats, detects line starts and cut
       lines, and sends each partition its two lanes and one halo stream (the last 16
       columns of the lane to its west and the first 16 of the lane to its east, zero
       beyond the ASIC's edges).
   * - line control
     - ``line_control``, ``status_port``
     - Keeps the line count and the eight busy bits, makes the keep decision of every line
       and holds the overflow and cut-line flags. The status port registers the ``sts_``
       outputs at the west end, beside their pins.
   * - metrology receiver
     - ``met_receiver``, ``async_fifo``
     - Takes 32-bit words on ``met_clk`` and carries them to ``clk`` through an 8-word
       asynchronous FIFO.
   * - configuration decoder
     - ``packet_parser``, ``config_station``
     - Parses packets, writes the top's CLEAR register, forwards every write in the
       partition range unfiltered on the ``cfg_`` broadcast and hands drift samples to
       the drift unit. It holds the next word while the drift unit is busy. One register
       stage in the middle of the strip carries the ``cfg_`` and ``drift_`` broadcast.
   * - drift unit
     - ``drift_unit``
     - Turns each sample into offset, slope and line step per stage row, clamps them and
       sends four ``drift_`` beats to every partition.
   * - output merger
     - ``output_merger``, ``result_station``
     - Takes the four result streams in column order and drives ``out_``. Results of
       partitions 1 to 3 travel west through one registered station per hop (six in
       all), each two entries deep with a registered ready. The merger makes ``out_sol``
       from its own counters and asserts that the four partitions agree on ``res_sol``
       and ``res_slot``.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - function
   * - register block
     - ``register_block``
     - Holds the live partition registers and drift, the shadow copied at each line
       start, and decodes the partition's own register space.
   * - row writer
     - ``row_writer``
     - Packs pixel pairs of both lanes and the halo and writes them into the row-buffer
       ring.
   * - phase generator
     - ``phase_generator``
     - Computes shift, phase, line step and row enable per column and row for the next
       line from its build copy and writes them into the phase table.
   * - tap fetch
     - ``tap_fetch``
     - Reads both row-buffer banks into a buffer of eight couples (four columns each)
       ahead of the lanes, reads the phase table, and hands four taps, a phase and the row
       enable to each resampler lane.
   * - resampler lanes
     - ``resampler_lane``
     - ``RESAMPLER_LANES`` copies, each a 4-tap multiply-add with the kernel table in
       logic, rounding and clamping.
   * - accumulator
     - ``accumulator``
     - Read, add and write-back of 16-bit sums, slot states, slot clear, cut-through and
       readout of finished slots to ``res_``.

The four partitions are identical. What differs between them (column origin, edge halos)
comes from the top, and ``part_id[1:0]`` is tied at the top.

Memories
========

Every macro is a kit SRAM behind a wrapper. The BIST inputs are tied off, and A_DLY and
B_DLY are tied to 1. Each partition holds five macros.

.. list-table:: Partition memories
   :header-rows: 1
   :widths: 18 22 14 46

   * - role
     - macro
     - wrapper
     - organisation
   * - accumulator banks 0 and 1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``sram_acc_bank``
     - Bank = parity of pair j (local columns 2j and 2j+1, j = 0 to 127). Word address =
       slot x 64 + (j >> 1). Data = {odd column sum, even column sum}. Eight slots of 64
       words per bank.
   * - row-buffer banks 0 and 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``sram_row_bank``
     - Position q = x + 16 (x = -16 to 271), pair i = q >> 1 (0 to 143), bank = i & 1.
       Word address = ring x 72 + (i >> 1). Data[11:0] even column, [23:12] odd column,
       [31:24] zero. Three ring slots of 72 words per bank.
   * - phase table
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``sram_phase_table``
     - Word address = r x 64 + (x >> 2), four columns of one row a word. Entry e of column
       x in bits [16(x&3)+15 : 16(x&3)]: e[4:0] phase, e[9:5] f (signed), e[10] step_r,
       e[11] row enabled, e[15:12] zero.

Accumulator ports
-----------------

The resampler lanes take neighbouring columns, so the sums arrive as whole pairs in column
order, and consecutive pairs lie in alternate banks. The accumulate read of a pair is
issued on port A at pipeline edge e6 (see section Output path and latency), its data is
registered at e7, and the sum is written back on port B at e8, two cycles after the read.
A readout read takes only pairs whose write-back has happened.

Every read port of both banks feeds a plain flop, with no select or enable in front. The
512x32 macro gives its data 6.9 ns after the clock at the slow corner, which leaves no
room for logic before the flop. The readout picks its bank and port from these flops one
cycle later.

.. list-table:: Accumulator port priorities
   :header-rows: 1
   :widths: 14 26 60

   * - port
     - first priority
     - otherwise
   * - A
     - accumulate read
     - readout read (cut-through or stored slot)
   * - B
     - write-back of a sum
     - slot clear when it is urgent (section Slot clear on open), else a readout read
       that found port A taken (three lanes only), else the slot clear (writes 0)

With two lanes one pair is made every cycle. Each bank does its accumulate read and its
write-back in the same cycles, every other cycle, and the other bank is free in those
cycles. The readout reads one pair a cycle through port A only, alternating banks, into a
result queue of four entries. When it falls out of step with the lanes (after a stall of
``res_ready``) it loses one cycle and then runs in step again.

With three lanes the lanes produce three columns a cycle. A pair assembler holds the third
column of an even group until the next group brings its partner, so the accumulator sees
only whole pairs and never more than one pair per bank in a cycle. Each bank then sees
three accumulate reads and three write-backs in four cycles during a pass, in this period.

.. list-table:: Three-lane port schedule during a pass
   :header-rows: 1
   :widths: 10 40 50

   * - cycle
     - port A
     - port B
   * - c0
     - bank 0 accumulate, bank 1 readout
     - bank 0 readout or clear, bank 1 write-back
   * - c1
     - both banks accumulate
     - both banks write back
   * - c2
     - bank 1 accumulate, bank 0 readout
     - bank 1 readout or clear, bank 0 write-back
   * - c3
     - both banks accumulate
     - both banks write back

Port A alone would leave the readout one pair in two cycles during every row. The readout
therefore reads through whichever port of a bank is free and can read two pairs in one
cycle, one per bank. A result queue of five entries smooths this to one pair a cycle at
``res_``, so the readout keeps up with the output during a pass. Between rows both
ports are free for it.

The RTL asserts that no word is read on one port and written on the other in the same
cycle.

Slot clear on open
------------------

When line n starts with ``pix_keep`` high, slot (n+1) mod 8 opens and its 64 words in each
bank are written with 0 through port B, in word order. Call t0 the cycle in which the
partition takes the ``pix_sol`` beat from its port register. A slot opens only when it is
free and no clear is running, and the RTL asserts both.

The clear must end by t0+128. Between the start of line n and the end of row 0 of line n,
the only sums that can reach the accumulator are those of row 3 of line n-1, because rows
are resampled in order and row 0 of line n is not complete before beat 127 of line n. One
row holds 64 pairs per bank, so port B of a bank performs at most 64 write-backs after t0,
and the 64 clear writes and those write-backs fit in 128 cycles at one write per cycle.

The clear takes port B whenever the write-back leaves it free and no readout read needs
it. It becomes urgent, and takes port B ahead of the readout, when its remaining words
plus the write-backs still possible fill the cycles left before t0+128. The write-backs
still possible are the rest of the running pass plus 64 for every complete row whose pass
has not started. The RTL asserts that every clear ends within 128 cycles of its line start.

With a 64-cycle gap after row 3, partition 0's cut-through readout reads 128 pairs in 128
cycles. With lines back to back (row 0 of line n straight after row 3 of line n-1) the
bound leaves no slack, because port B of each bank carries 64 write-backs and 64 clear
words in 128 cycles. While the clear runs, port B then has no cycle for the readout, and
partition 0's cut-through reads 128 pairs in 167 cycles. That stretches the output line
by about 39 cycles, which still fits the 576-cycle line.

The first contribution that can reach slot n+1 comes from row 0 of line n with step_0 = 1.
Its beat 127 is taken by the partition no earlier than cycle t0+127, and its first
accumulate read is issued six cycles later (edges e1 to e6 of the partition pipeline), no
earlier than t0+133, after the clear has ended. The argument counts writes and not lanes,
so it holds for two and three lanes alike.

No read-after-write hazard
--------------------------

The accumulator has no read-after-write hazard, and it needs no forwarding. Within a row
every pair is visited once, and every pair of a row goes into one slot, because the line
step is the same for every column. Two visits to one word therefore belong to two rows.
Rows are resampled strictly one after another, so two visits to one word are at least one
row's resampling time apart (128 cycles with two lanes, 86 with three). The read to
write-back distance is two cycles. The slot clear precedes the first accumulate read of
its slot by the bound above, and the readout follows the write-back. The RTL carries an
assertion that no accumulate read address equals the address of a write-back in flight.

Row-buffer ring
---------------

Port A of each row-buffer bank writes and port B reads. For every odd beat that the
partition registers at its input at edge e, the row writer writes the halo pair at e+1,
lane a's pair at e+2 and lane b's pair at e+3. All three lie in one bank (the pairs of
lanes a and b from the same beats lie 64 pairs apart), and the next two beats use the
other bank, so no two writes meet on one port. The RTL asserts it.

The ring has three row slots per bank, and the ring index advances with every row. A row
counts as complete when the halo pair of its beat 127 is written, and the reader can start
on it in the next cycle, at the west end. The last pairs of lanes a and b land one and two
cycles later, at the east end of each lane (words 35 and 67 of the ring slot), which the
reader reaches no sooner than 28 cycles later. When a line is cut inside a row, the lane
writes still pending for the abandoned row are dropped. The writer comes back to the ring
slot for row k+3, which begins at least 256 beats after row k is complete, and row k has
been read within 128 cycles. The reader therefore never passes the writer, and the writer
never overwrites a row that is still being read. The RTL asserts that the reader never
reads a word that is being written or is queued. When a line is cut, the new line's row 0
reuses the ring slot of the abandoned row, which is never read.

The tap fetch reads port B of both banks at one address, a couple of two pairs (four
columns), at most once a cycle and whenever its eight-couple buffer has room. The lanes
take their taps from a window of three couples, and a fourth couple is read ahead. A pass
starts at the couple that holds the first tap of column 0 and ends at the couple that holds
the last tap of column 255, from the shifts of columns 0 and 255 that the phase generator
keeps per row. The lanes consume two or three columns a cycle and the reader delivers
four, so the reader stays ahead, and an integer offset step costs no cycle with either
setting. With three lanes the last group of a row carries the dummy columns 256 and 257,
which read zero and are never added. The reader can start on the next complete row while
the lanes still finish the current one.

Phase table port
----------------

The phase table has one port. Consumption reads first, and the phase generator writes in
every other cycle. Consumption reads into a four-word buffer, one word per four columns, so
on average it uses every second cycle with two lanes and three cycles in four with three
lanes. The generator builds row r for line n+1 once the last group of row r's pass in line
n has been selected, so it never writes an entry that is still to be read. It then has one
line period less one row, about 448 cycles, before row r of line n+1 is needed. Its 64
writes fit even at one free cycle in four. After a reset the generator builds the lowest
pending row first, and each pass of the first line requests its row again, so where the
first line starts soon after the reset, its row-3 pass reads entries that were never built.
That line is a priming line and keeps no output, so nothing at the ports changes.

The generator saturates S to +-14 columns, as a guard for a partition driven directly
without the drift unit's clamp. The line step and the row enable of a group are taken from
the phase entry of the group's first column.

Line control and slots
======================

Line numbers n count the start-of-line flags that the top accepts, modulo 8 in hardware.
An accepted beat with ``in_sol`` high starts line n at row 0, beat 0. The first line after a
core reset is line 0 at both levels (the line counters reset to 7). The lane distributor
and every partition apply the following rules identically, and the top makes every keep
decision, so the four partitions always hold the same slots.

Cut line
   If line n-1 was in progress (started, fewer than 512 beats accepted) when line n
   starts, line n-1 is a cut line, and the top sets ``sts_line_cut``. Beats after beat 511
   of a line, and beats before the first ``in_sol`` after a reset, are dropped. Each
   partition detects the cut by the same rule, from the same stream.

Priming line
   The first line after a core reset and the line right after a cut line are priming
   lines. The phase entries of a priming line were not built by the generation rule
   (after a reset they hold the reset drift, after a cut they can be partly stale), so no
   output that it feeds is kept.

Keep decision
   When line n starts, the top keeps output line n+1 if line n is not priming and the busy
   bit of slot (n+1) mod 8 is clear. It then sets that busy bit and sends ``pix_keep`` high
   with ``pix_sol``. If line n is not priming and the bit is set, output n+1 is lost whole
   and ``sts_overflow`` is set. A priming line never keeps and never sets
   ``sts_overflow``.

Busy bits
   The busy bit of output L clears when beat 511 of output L leaves the ``out_`` port. The
   merger learns L mod 8 from ``res_slot``. When line n-1 is found cut at the start of line
   n, the busy bit of each of outputs n-4 to n (those that line n-1 could feed) that was kept
   clears. The top holds the keep decisions of the last five line starts for this. The slot
   of an output that was not kept, because its line was priming or it was lost to an
   overflow, still belongs to the output eight lines earlier, which no cut line feeds, so
   its bit stays set until that output leaves. An output that has started to leave is never
   among the cleared ones, because a started output is complete
   and completion needs row 3 of its last line, which a cut line never reaches. The clear
   from the merger is registered, and the cycle-level outcome is given in the Interface
   Specification, section Where requests meet.

Each partition keeps one slot per output line modulo 8, with these states.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 14 43 43

   * - state
     - entered when
     - behaviour
   * - free
     - after reset, when the merger takes the slot's 128th pair (pair 127), or when a cut
       line drops the slot's output
     - Contributions are discarded.
   * - open
     - line n starts with ``pix_keep`` high (slot n+1), with the clear above
     - Contributions are added.
   * - complete
     - the last group of row 3 of line L+3 is written back, whatever ``step_3`` was
     - Contributions are discarded. Pairs are read out in pair order to ``res_``, and
       complete slots in the order in which they completed, which an eight-entry queue
       keeps.

Pairs of the completing slot may be read out as soon as row 3 of line L+3 has written them
(cut-through). The readout sits behind the result queue, so no combinational path runs from
``res_ready`` to the SRAMs. The queue prepares its next state both with and without a pop,
and ``res_ready`` only selects between the two (8 cell levels). The exact rule for which output lines leave after a reset, a
cut line or an overflow is given in the Interface Specification, section Output lines. It
follows from the states above: after a core reset the first output that can leave is P+2 (P
the first line), a cut line m loses outputs m-3 to m+2, and an overflow loses exactly one
output.

Drift and register generations
==============================

The partition holds drift and registers in three generations.

live
   Changes when a drift sample or a register write is committed. A drift sample arrives as
   four beats, rows 0 to 3. The partition stages rows 0 to 2 and updates the live drift of
   all four rows together after row 3, so a line start never sees half a sample.

shadow
   Copied from live in the cycle in which the partition takes the ``pix_sol`` beat. A
   commit in that same cycle reaches the shadow at the next line start.

build copy
   Copied from the shadow when the phase generator starts building row 0 of the next line.
   All four rows of line n+1 are built from the copy taken at the start of line n.

Line m is therefore resampled with the drift and registers that were live at the start of
line m-1, and a sample takes effect at the second line start after it is committed. The
same holds for ROW_ENABLE. DARK_OFFSET follows a rule of its own, given in section
Dark-level subtraction. A packet is
committed within 40 cycles of its last word at the ``met_`` port (the Interface
Specification, section Packets, gives the commit latency), which gives the window
of section Configuration and drift against the line of that document.

Output path and latency
=======================

Every partition writes its row-3 sums into their slot and never waits on ``res_ready``. The
merger takes partition 0's row-3 sums by cut-through while it can, so the first beat of a
line leaves early, and otherwise reads the stored slot. Partitions 1 to 3 follow in turn,
in column order. A line is 512 beats, and with the framer ready it takes more cycles, up to
about 551 with three lanes and lines back to back (Interface Specification, section
Output). The merger turns to the next partition in the cycle
after it takes pair 127, and every result station moves a word each cycle, so the bubbles
come from the next partition's readout, which has stalled behind its full stations and
restarts only when the merger turns to it, and whose first reads come late when a
resampling pass holds the accumulator ports. The output line period stays within the
576-cycle line. If the framer holds ``out_ready`` low, the slots hold the sums, and the
ingress never waits.

The latency goal is 20 cycles from the edge t that samples the last row-3 beat of input
line L+3 to the edge at which the framer takes the first beat of output L, with the framer
ready. The first beat carries columns 0 and 1 of partition 0. The top's share of its path
is 4 cycles (ingress station, partition port register, merge station and output register).
The partition pipeline's edges e0 to e11 count from the edge at which the partition
registers the beat at its input. The estimate was 16 cycles with 4 in hand, and every
station added on this path must be paid for from the margin. The flop behind the
accumulator's read ports (commit d62d887) has taken one of those cycles.

.. list-table:: Latency of the first beat
   :header-rows: 1
   :widths: 64 16 20

   * - station
     - edge
     - cycles after t
   * - input register samples the last row-3 beat
     - t
     - 0
   * - ingress station (``pix_``)
     - t+1
     - 1
   * - partition port register
     - e0 = t+2
     - 2
   * - halo pair of beat 127 written, row queued
     - e1
     - 3
   * - first two row-buffer reads
     - e2, e3
     - 5
   * - both couples in the tap window
     - e4
     - 6
   * - taps and weights registered
     - e5
     - 7
   * - products, accumulate read issued
     - e6
     - 8
   * - lane output and accumulator read data
     - e7
     - 9
   * - write-back
     - e8
     - 10
   * - readout read of the pair
     - e9
     - 11
   * - read-back registered behind the SRAM
     - e10
     - 12
   * - result queue (``res_valid``)
     - e11 = u
     - 13
   * - merge station
     - u+1
     - 14
   * - output register (``out_valid``)
     - u+2
     - 15
   * - edge at which the framer takes the beat
     - u+3
     - 16

With two lanes the total is 15 to 17 cycles, by drift. A pass's first group waits for the
couples that hold the taps of columns 0 and 1, which are two in this table but three or one
where the two columns' shifts differ by one and column 0's first tap lies at an edge of its
couple. A pass that starts a cycle late also delays the next row's pass while rows arrive
back to back, so the lag reaches row 3. With three lanes ``res_valid`` comes 12 to 13 cycles after e0 when row 3 is followed by a
64-cycle gap, for a total of 17 to 18. With lines back to back, where the slot clear leaves
port B no slack (section Slot clear on open), it comes 14 to 15 cycles after e0, for a
total of 19 to 20, which reaches the goal with no cycle in hand.

The bench measures the largest latency of the sustained workload as
``output_latency_cycles`` and the longest line period at the output as ``line_cycles``.

.. list-table:: Measured, workload run (``signoff run --only design,bench``)
   :header-rows: 1

   * - setting
     - commit
     - ``line_cycles``
     - ``output_latency_cycles``
   * - three lanes (product)
     - d62d887
     - 576
     - 17
   * - two lanes (``make lanes2``)
     - 574abde
     - 576
     - 16

The goals are 576 and 20. The workload run leaves its 64 spare cycles after row 3. The
back_to_back run puts them before row 3, so that lines run back to back, and measures 19
cycles at three lanes (commit aed2e68).

Floorplan
=========

Partition outline
-----------------

A partition holds five macros and about 16,000 standard cells. The macro areas come from
the kit's LEF sizes.

.. list-table:: Partition area
   :header-rows: 1

   * - item
     - size
     - area
   * - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77 um
     - 301,300 um\ :sup:`2`
   * - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97 um
     - 192,533 um\ :sup:`2`
   * - 1 x RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78 um
     - 93,181 um\ :sup:`2`
   * - 16,000 standard cells at 25 um\ :sup:`2`
     -
     - 400,000 um\ :sup:`2`
   * - total
     -
     - 987,014 um\ :sup:`2`

The average cell area of 25 um\ :sup:`2` is an assumption. It takes about a quarter of the
cells as scan flip-flops with asynchronous reset (sg13g2_sdfrbpq_1, 63.5 um\ :sup:`2`) and
the rest at about 12 um\ :sup:`2`, between a NAND2 (7.3 um\ :sup:`2`) and a mux or XOR
(14.5 to 18.1 um\ :sup:`2`). At 53% utilization the partition needs 987,014 / 0.53 =
1,862,000 um\ :sup:`2`.

The partition's shape follows from the die. With four partitions side by side, three
channels of 50 um, 20 um margins at the west, east and north edges and a 250 um strip at
the south, a die of 2.5:1 needs (4W + 190) = 2.5 (H + 270) with W x H = 1,862,000. This
gives W = 1,141 um and H = 1,632 um. The outline is **1,150.08 x 1,630.44 um**, W rounded
up to the site width (0.48 um) and H to the track pitch (0.42 um). Its core is inset by
10.08 um at the sides and by three rows (11.34 um) at the south, and ends at y =
1,617.84 um. At the estimate the cells and macros fill 52.6% of the outline and 54.4% of
the core. The outline is fixed at RTL freeze, when the synthesized cell count replaces the
estimate.

RTL freeze
----------

The RTL is frozen at commit 350b753. At that point the partition synthesizes to 25,687
standard cells of 324,748 um\ :sup:`2` (the flow's synthesis, three lanes), against the
estimate's 16,000 cells of 400,000 um\ :sup:`2`: the cells are more and smaller than
assumed. Cells and macros then take 911,762 um\ :sup:`2`, which is 50.2% of the core of
the outline above (1,129.92 x 1,606.50 um, 1,815,217 um\ :sup:`2`) before placement.
Scan replacement, repair and the clock tree bring this to 53.4% after placement and 56%
after routing, so the outline is kept: **partition 1,150.08 x 1,630.44 um, die
4,790.40 x 1,901.34 um**, with channels of 40.32 um. The top synthesizes to 5,936 cells of
its own besides the four partitions. A later change of function is made as an ECO on the
frozen design's database, with its RTL change as a patch.

Macro placement
---------------

Every signal pin of these macros lies on one long edge (the south edge in R0), and no two
macros fit side by side in 1,150 um. The five stand in one column, centred, in the north
part of the partition, in R0 and MX only. They form two facing pairs with their owning
logic in the channel between them, and the phase table faces south onto the resampler
lanes and the phase generator. Each macro's lower edge is snapped to the row grid
(3.78 um).

.. list-table:: Macro stack, north to south
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - item
     - orient
     - height (um)
     - lower edge y (um)
     - pin edge faces
   * - top margin
     -
     - 10
     -
     -
   * - row-buffer bank 0
     - R0
     - 136.97
     - 1,470.42
     - south, row-buffer channel
   * - row-buffer channel (row writer, tap fetch)
     -
     - 150
     -
     -
   * - row-buffer bank 1
     - MX
     - 136.97
     - 1,183.14
     - north, row-buffer channel
   * - gap between backs (kept free of cells)
     -
     - 30
     -
     -
   * - accumulator bank 0
     - R0
     - 219.77
     - 929.88
     - south, accumulator channel
   * - accumulator channel (read, add, write-back, slot states)
     -
     - 170
     -
     -
   * - accumulator bank 1
     - MX
     - 219.77
     - 536.76
     - north, accumulator channel
   * - gap between backs (kept free of cells)
     -
     - 30
     -
     -
   * - phase table
     - R0
     - 118.78
     - 385.56
     - south, phase generator and resampler lanes
   * - south region (phase generator, resampler lanes, register block, port registers)
     -
     - 385.56
     -
     -

The lowest pin edge, the phase table's, lies 386 um above the port edge, against a rule of
at least 200 um, and every pin edge faces a logic channel. Cells are kept 12 um from every
macro, out of the gaps between backs and out of the strip above the column. Beside the
column, strips of 173 to 222 um on both sides carry logic and routing between the channels
and the south region. The floorplan script stops if the phase table's pin edge comes
within 200 um of the port edge, and the floorplan check holds these rules on the placed
partition.

Every partition port lies on the south edge at a 4.8 um pitch on Metal2, in groups 24 um
apart. The ``res_`` and ``pix_`` groups lie west of the middle, towards the output merger,
``clk`` is at the middle, and the reset, test and scan ports and the ``drift_`` and
``cfg_`` groups lie east of it, towards the metrology end of the top.

Die and top strip
-----------------

The die is about 4 x 1,150 + 3 x 50 + 2 x 20 = **4,790 um** wide and 20 + 1,630 + 250 =
**1,900 um** high, a ratio of 2.52:1 with the long side south. The four partitions stand in
a row along the north, partition 0 at the west, in column order, with 50 um channels. The
top logic occupies the 250 um strip along the south edge, between the partitions' port
edges and the block's pins. The top's 14,000 cells at 25 um\ :sup:`2` fill about 30% of the
strip, which leaves room for the wide ingress and result buses.

Every signal pin of the block lies on the south edge, in this order from west to east.

.. list-table:: South-edge pin order, west to east
   :header-rows: 1
   :widths: 16 60 24

   * - group
     - signal pins
     - scan pins
   * - framer
     - ``out_data[0]`` to ``out_data[31]``, ``out_ready``, ``out_sol``, ``out_valid``,
       ``sts_clamped``, ``sts_line_cut``, ``sts_overflow``
     -
   * - partition 0
     - ``in_data[0]`` to ``in_data[23]`` (lanes 0 and 1)
     - chains 0 to 3
   * - partition 1
     - ``in_data[24]`` to ``in_data[47]`` (lanes 2 and 3)
     - chains 4 to 7
   * - middle
     - ``in_valid``, ``in_sol``, ``clk``, ``rst_n``, ``test_mode``
     - ``scan_en``, chains 16 to 19
   * - partition 2
     - ``in_data[48]`` to ``in_data[71]`` (lanes 4 and 5)
     - chains 8 to 11
   * - partition 3
     - ``in_data[72]`` to ``in_data[95]`` (lanes 6 and 7)
     - chains 12 to 15
   * - east end
     - ``met_clk``, ``met_rst_n``, ``met_valid``, ``met_ready``, ``met_data[0]`` to
       ``met_data[31]``
     -

Within a group, bus bits ascend from west to east, and the pins stand at a 4.8 um pitch on
Metal2. A scan chain's ``scan_in`` and ``scan_out`` pins stand together, after the lanes
of their partition. The ``in_sol`` pin ends at the middle of the die, and the pins of
partitions 1 and 3 are centred under their partitions.

The merger sits at the west end, beside partition 0 and the ``out_`` pins, because the
first beat of a line comes from partition 0. The drift unit and the configuration decoder
sit at the east end beside the ``met_`` pins, where the metrology clock tree stays local.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
     - domain
   * - clk
     - ``clk``
     - 8.474 ns (118 MHz)
     - 50 ns (20 MHz)
     - everything but the metrology write side
   * - met_clk
     - ``met_clk``
     - 20 ns (50 MHz), asynchronous to clk
     - 50 ns (20 MHz)
     - metrology receiver write side

The modes are ``func`` and ``shift``, and each clock is named after its port. The clock
uncertainty is 250 ps for setup and 50 ps for hold, with 5% on-chip variation derates
(early and late, cells and nets). Setup is met at the slow corner (1.08 V, 125 C, maximum
RC). Hold is met at the slow corner and at the fast corner (1.32 V, -40 C, minimum RC). The
kit's SRAM views for the fast corner are characterized at -55 C. The typical corner
(1.20 V, 25 C) serves power and IR drop.

The paths between clk and met_clk are the FIFO's Gray pointers, its storage read and the
reset synchronizers. They are bounded to one clk period with the clock latency ignored, and
carry no hold check.

The ``clk`` pin is at the middle of the south edge. The top's tree drives the four
partition clock pins early by the insertion delay of the partition's timing view, so that
partition and top registers are clocked together within 100 ps at the slow corner. On the
routed top, the closure ECO then brings the four partition clock pins to one arrival and
each top register at a partition data port to that arrival plus the partition's latency at
the ports that it talks to, midway between the earliest and latest port register, and
repairs hold at both corners. The met_clk tree is local to the east end.

Partition port budgets
----------------------

One set of budgets serves all four partition instances. They count from the mean clock
arrival at the registers on each side, like the top's own, and split the 8.474 ns period
less the 250 ps setup uncertainty, 8.224 ns, between the top and the partition.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition ports
     - outside (top) share
     - inside share
     - inside need, sign-off 6
   * - ``pix_``, ``drift_``, ``cfg_`` inputs
     - 4.0 ns
     - 4.224 ns
     - 1.806 ns
   * - ``res_`` outputs
     - 4.0 ns
     - 4.224 ns
     - 1.213 ns
   * - ``res_ready`` input, combinational to the readout
     - 2.5 ns
     - 5.724 ns
     - 4.320 ns
   * - ``rst_n`` input, recovery at the port registers
     - 4.0 ns
     - 4.224 ns
     - 3.389 ns

The inside need is the share less the partition's worst slack on those ports in its
sign-off 6 at the slow corner. The skew between a top register and a partition register on
the same path comes out of that slack. The split was first made for 100 ps of skew. The
skew measured on the routed design is 206 ps, 305 ps with the dark-level ECO (runs/26,
``signoff/pending``). The smallest inside slack, 835 ps on ``rst_n``, still covers it, so
the budgets stand unchanged. Hold is judged with a minimum input delay of 0, which leaves
the partition 102 ps at the fast corner on ``pix_lane_b``. The top's registers add their
own clock-to-output and wire to that.

Flat timing of the routed design (``scripts/flat_timing.sh``) times every path across the
four boundaries with the real clock arrivals. Its worst slacks through each instance's
ports are at least +0.121 ns for setup (``rst_n`` recovery into ``u_partition_3`` from the
top's own 3.8 ns input budget, slow corner) and +0.158 ns for hold (``pix_`` into
``u_partition_3``, fast corner), in every instance (release 1.0.1, runs/26). The ``part_id``
pins are tied at the top and carry no path. ``res_sol`` has no load at the top, because the
output merger counts a line's pairs itself and reads ``res_sol`` only in a simulation
assertion, so the top's synthesis removes the wire.

Resets
======

There are two resets, ``rst_n`` and ``met_rst_n``, both active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain. Each
partition receives the ``rst_n`` pin itself and synchronizes it with its own two flops, so
every partition sees the pin's falling edge, also in a simulation that starts with the
top's synchronized reset already low. Its port registers take the partition's ``rst_n``
port directly, and everything else in it takes its synchronized reset.

The write side of the metrology FIFO is reset asynchronously by either reset pin and
released by its own synchronizer on ``met_clk``. The read side and the packet parser are
reset asynchronously by ``rst_n``, and also by the write side's reset taken into the clk
domain through a two-flop synchronizer. That reset stays low for a ``met_clk`` period or
more after the release, so the synchronizer never misses it. A metrology reset therefore
resets the read side just after a clk edge, two or three edges after the assertion, and the
registers that commit a packet, which take the core reset only, see its words either whole
or cleared. The read side leaves reset after the write side.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - ``rst_n``
     - ``met_rst_n``
   * - lines, slots, outputs
     - All lost. Line state waits for ``in_sol``, slots are free, busy bits clear.
     - Untouched.
   * - live drift and registers
     - Drift 0 (shift, slope, offsets, steps), ROW_ENABLE = 0xF, DARK_OFFSET 0.
     - Kept.
   * - statuses
     - ``sts_overflow``, ``sts_clamped`` and ``sts_line_cut`` cleared.
     - Kept.
   * - metrology FIFO and parser
     - Both FIFO sides emptied, the parser discards words until the next header.
     - Both FIFO sides emptied, the parser discards words until the next header.
   * - ``met_ready``
     - Low from the assertion until the write side has seen the read side's release.
     - Low from the assertion until the write side has seen the read side's release.
   * - first access after release
     - An ``in_sol`` beat sampled at edge E starts line P, a priming line.
     - A header offered at the first ``met_clk`` edge with ``met_ready`` high is accepted.

Edge E is the second rising clk edge at which ``rst_n`` is high, the edge at which the top's
synchronized reset releases. The ingress pin registers are reset straight from the
``rst_n`` pin and sample at every edge, E included. The line logic and the ingress station
take the synchronized core reset, which releases at E. A beat sampled at E is therefore
judged by line logic that is already out of reset, and it is accepted and registered in
the ingress station at E+1. A beat sampled at E-1 meets a station still in reset and is
dropped. The partitions' synchronizers release at E as well, and their port registers
take the beat at E+2.

The packet parser's packet state takes either reset (through the FIFO's read-side reset).
Its outputs to the drift unit, the ``cfg_`` broadcast and the status clears take the core
reset only, so a metrology reset alone never touches drift, registers or statuses. The
Interface Specification, section Resets, gives what is lost and the outcome of each access
around a reset.

Test
====

Every flip-flop is a scan flip-flop with an asynchronous reset, except the SRAM contents and
the metrology FIFO storage, which have no reset. The flow inserts the chains. The RTL ties
``scan_out`` to 0, and scan insertion connects it. At the top, ``scan_out[19:16]`` is tied
to 0 and ``scan_in[19:16]`` is unused in the RTL, and scan insertion connects both.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 4p to 4p+3
     - partition p (``scan_in[3:0]`` of ``u_partition_p``)
     - clk
   * - 16 to 18
     - top
     - clk
   * - 19
     - top
     - met_clk

The partition's chains, and the top's three chains on clk (16 to 18), are balanced within
10%. Chain 19 holds the top's met_clk flops. No chain crosses a clock domain or ends on a
synchronizer's first stage. Shift runs at 20 MHz on both clocks with ``scan_en``
and ``test_mode`` high.

Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper) gate three groups of
registers.

.. list-table:: Clock gates
   :header-rows: 1

   * - gated registers
     - gate enabled by
   * - partition register block
     - a register write, a drift beat or a line start
   * - drift unit datapath
     - a sample being handled
   * - each resampler lane
     - its input valid or either of its internal valid stages

Every gate is also held open while its own reset is asserted. Registers behind a gate must
take their reset even when the reset is already low at the start, and every simulation
starts that way. Such a start has no falling reset edge, so a register takes its reset only
at a clock edge, and a closed gate would leave it without its reset value. ``test_mode``
drives the gates' scan enable and holds them open. In ``test_mode`` every reset
synchronizer is bypassed and the reset ports drive the resets directly. ``test_mode`` is 0
and static in functional mode.

Power
=====

The static IR drop limit of 3% per rail is split between the levels, because their drops
add. A partition may drop 2.0% (24 mV at 1.2 V) and the top 1.0% (12 mV). Current density
is held to the kit's DC limits.

Partitions route signals on Metal1 to Metal5. Their grid is on Metal5 and TopMetal1, and
their supply pins are on TopMetal1. Metal5 straps cross the SRAMs' supply pins (VDD!,
VDDARRAY! and VSS!, upright on Metal4). The top routes signals up to TopMetal1 in the strip
and the channels, and adds a TopMetal2 grid over the whole die, joined to every partition's
TopMetal1 pins.

Dark-level subtraction
======================

Sensor bring-up adds dark-level subtraction per stage row after sign-off. Four 12-bit
offsets, one per stage row, are subtracted from every pixel before it is resampled. The
change is taken as a partition ECO on the frozen database, with the outline, the pins and
the macro placement unchanged. The frozen RTL stays as it is, and the change's RTL is a
patch that the build applies to a copy. The top needs no new logic, because it already
forwards every write in the partition range to all four partitions.

Function
--------

Pixel pix of any column in stage row r of input line n is replaced before resampling by

.. code-block:: text

   pix' = max(pix - D_r, 0)

where D_r is DARK_OFFSET_r (0 to 4095) of the generation that line n uses (section
Offset generation below). A pixel at or below D_r becomes 0. The value pix' takes the
place of pix(g) in section Rounding for every column, so lane and halo pixels are treated
alike. Columns beyond the ASIC's edges read 0 before and after the subtraction. With every
offset at 0, pix' equals pix and every output line equals the frozen design's bit for bit.
A row whose ROW_ENABLE bit is 0 still contributes 0.

Registers
---------

.. list-table:: Dark-level registers
   :header-rows: 1

   * - block address
     - ``cfg_addr``
     - name
     - bits
     - reset
   * - 0x101
     - 0x01
     - DARK_OFFSET_0
     - [11:0]
     - 0
   * - 0x102
     - 0x02
     - DARK_OFFSET_1
     - [11:0]
     - 0
   * - 0x103
     - 0x03
     - DARK_OFFSET_2
     - [11:0]
     - 0
   * - 0x104
     - 0x04
     - DARK_OFFSET_3
     - [11:0]
     - 0

A write takes ``cfg_data[11:0]``, and bits [15:12] are ignored. The partition decodes all
eight bits of ``cfg_addr``, so writes to 0x105 to 0x1FF still have no effect. The top sends
every write in the partition range on the one ``cfg_`` broadcast, which the four partitions
register at the same edge, and no partition compares the address with its ``part_id``. A
write therefore sets the offset of its row for all 1,024 columns, and the four partitions
always hold the same values. There is no offset per partition.

Offset generation
-----------------

Each partition keeps two copies of the four offsets, both in the register block.

live
   Written at the edge after the partition's port register takes the write. A write
   taken at edge w is live from edge w+1.

line copy
   Copied from live at the edge after the partition's port register takes the ``pix_sol``
   beat. For a line start taken at edge s, the copy is loaded at s+1.

Line n uses the values live at its own start, for all 512 of its beats. Only the row
writer uses the offsets, and it uses them while the line arrives, so this one copy serves.
Drift and ROW_ENABLE keep their three generations, because the phase generator needs them
a line ahead. The phase generator and its build copy are not changed.

With s the edge at which the partition takes the ``pix_sol`` beat of line n and w the edge
at which it takes a DARK_OFFSET write, the outcome is as follows.

.. list-table:: A DARK_OFFSET write against a line start
   :header-rows: 1

   * - write taken at
     - line n uses
     - first line to use the write
   * - w <= s-1
     - the written value, from beat 0
     - n
   * - w = s (same cycle as the line start)
     - the old value
     - n+1
   * - s+1 <= w
     - the old value
     - n+1 or later

The ``pix_sol`` beat is accepted in the cycle that begins at s, before the copy is loaded,
so it takes DARK_OFFSET_0 from live. Every later beat of the line takes its offset from the
copy. Live at that cycle already holds every write taken up to s-1 and none taken at s,
which is exactly what the copy receives at s+1.

Note that a DARK_OFFSET write takes effect one line earlier than a drift sample or a
ROW_ENABLE write committed at the same time. The window at the block's pins is given in
the Interface Specification, section Configuration and drift against the line.

A core reset sets live and the line copy to 0, and every line uses 0 until a write is
taken. A metrology reset alone leaves both as they are. Both copies take the partition's
synchronized core reset and sit behind the register block's clock gate, which is enabled
by a register write and by a line start and is held open during reset.

Subtraction in the row writer
-----------------------------

The row writer subtracts in the cycle in which it accepts a beat, that is the cycle that
begins at the edge at which the port registers take the beat. It subtracts from
``pix_lane_a``, ``pix_lane_b`` and ``pix_halo`` of the port registers, with three
subtractors and one offset, that of the accepted beat's own row. For beat k of the line the
row is k >> 7, and the ``pix_sol`` beat is row 0. The results go into the hold registers on
an even beat, and into lane a's and lane b's pending writes and the halo write on an odd
beat. The hold registers and pending writes thus carry finished pixels, and no later write
needs to know its row or line.

The subtraction must not be moved to the bank write ports. Lane a's pair is written one
cycle after its beat and lane b's pair two cycles after, and by then the beat count of
beat 127 already reads the next row. At a line start right after beat 511 the copy already
holds the next line's offsets. The ingress may send beat 511 of line n and the ``pix_sol``
beat of line n+1 in consecutive cycles when line n's spare cycles came earlier, and the two
beats must then be subtracted with their own lines' offsets.

A beat that is not accepted (past beat 511, or before the first ``in_sol`` after a reset) is
neither subtracted nor written. When a line is cut, the pending writes of the abandoned row
are dropped as before.

Each halo pixel travels in the same beat as the lane pixel of its column in the owning
partition. Because the four partitions take every ``pix_`` beat and every ``cfg_`` write at
the same edge, both partitions subtract the same offset of the same generation, and every
column held in two partitions (columns 240 to 271 around the boundary at 256, and likewise
at 512 and 768) is stored with the same value in both partitions' row buffers.

Timing
------

The halo pair of an odd beat is written in the cycle in which the beat is accepted, and
``row_done`` of beat 127 comes with it. The halo subtraction is therefore combinational from
the port register to the write port of the row-buffer bank, and no register may be added
there. A register would write beat 127's halo pair in the cycle in which the tap fetch
starts to read it, and holding ``row_done`` back a cycle would take one cycle of the
latency margin. The lane paths end in the pending and hold registers, as before.

The change adds no cycle on any path. The latency table of section Output path and
latency, the 576-cycle line and the 20-cycle latency goal stand unchanged, and the
workload run with offsets set gives the frozen figures (``line_cycles`` 576 and
``output_latency_cycles`` 17 with three lanes). The halo write path, from the port
register, the beat count and the offset copies through the subtractor to the bank's
write data, is timed for setup at the slow corner by the ECO's sign-off.

ECO
---

The change adds 104 flops: 48 live offsets, 48 in the line copy and the 8 port registers
of ``cfg_data[11:4]``.

.. list-table:: Registers added by the change
   :header-rows: 1

   * - registers
     - instance in the partition
     - flops
   * - live DARK_OFFSET_0 to DARK_OFFSET_3
     - ``u_register_block.live_dark_offset``
     - 48
   * - line copy
     - ``u_register_block.line_dark_offset``
     - 48
   * - port registers of ``cfg_data[11:4]``
     - ``cfg_data_q[4]`` to ``cfg_data_q[11]``
     - 8

The offset select and the three subtractors are logic of ``u_row_writer``. The flow's
synthesis of the patched partition gives 26,148 cells and 2,593 flops, against 25,687
cells and 2,489 flops for the frozen RTL, so the change adds 461 cells, 104 of them flops.

The frozen partition reads only ``cfg_data[3:0]``, so synthesis removed the port registers
of bits 4 to 15, and the frozen sign-off configuration allows those inputs as unread. The
ECO adds the port registers of bits 4 to 11 beside the ``cfg_`` pins, reset from the
``rst_n`` port and clocked by leaf buffers of their own on the parent nets of the
neighbouring port registers' leaves, so that their clock arrives with that of the other
interface registers and no leaf goes over eight loads, the kit's fanout limit. Each of
the eight pins gets an input buffer before its register, as every other input has. Bits 12 to 15 stay
unread, and the ECO's sign-off configuration allows those four inputs alone. The
partition's timing and abstract views are written again, so the top sees arcs on
``cfg_data[11:4]`` for the first time. The top's nets to those pins must meet the
partition's input budget, and flat timing on the ECO databases checks them.

The offset registers and the three subtractors are placed in the free area beside the row
writer in the row-buffer channel, which keeps the halo path short: the longest run of the
channel that frozen cells fill to less than 15%, with the new cells spread over it in the
order of their neighbours' positions. That area lies about
1,000 um north of the register block's clock gate. Clocked straight from the gate, the new
registers would miss the clock-slew limit, as the stray registers did before the closure
ECO, so the ECO gives them leaf buffers of their own among them, eight registers a leaf,
driven from the gate's output through a trunk and two distribution buffers. The trunk
starts with a small buffer beside the gate, so that the register block's own gated clock
keeps its load, and has a repeater every 400 um.

The ECO stitches the new flops into the partition's four chains in equal shares, 26 each,
and puts each flop beside the nearest flop of its chain. The frozen database's chains hold
622 to 623 flops each, 648 to 649 after the change, so they stay within one flop of each
other, well within the 10% balance rule. Every chain stays on clk.

The ECO script prints, and writes into its report, every instance that it adds, removes,
resizes (with the old and new master) and moves (with the distance), and every net that it
reroutes, with the count of each kind. It stops if a macro, a pin or the outline differs
from the frozen database. The run record of the ECO gives these counts.

Two-lane derivative
===================

Release 1.1 is a derivative of the block at two resampler lanes per partition, the setting
that the customer planned. Its levels are ``tdi_partition_lanes2`` and
``marapi_tdi_lanes2``, and the modules keep their names. It is built from the frozen RTL
with the dark-level change's RTL patch applied and ``TDI_LANES2`` defined, so each
partition has two resampler lanes and the dark-level subtraction of section Dark-level
subtraction in its RTL. Its testbench is the frozen testbench with the change's bench
patch. The derivative has an outline and a clock structure of its own, and release 1.0
builds unchanged beside it. You build and sign off both levels with
``make signoff-lanes2``.

Function and line timing
------------------------

The function is that of release 1.0 with the dark-level subtraction. Only the lane count
changes, and section Line timing gives the resampling work for both settings.

.. list-table:: Line timing of the two releases
   :header-rows: 1

   * - quantity
     - release 1.1
     - release 1.0
   * - resampler lanes per partition
     - 2
     - 3
   * - work per line (1,024/lanes)
     - 512 cycles
     - 344 cycles
   * - line period
     - 576 cycles
     - 576 cycles
   * - output latency
     - 15 to 17 cycles, by drift (section Output path and latency)
     - 17 cycles (measured)

With two lanes a row takes exactly its 128 cycles, counted from the start of its pass, so an
offset step must cost no cycle, which the tap fetch's lookahead provides. The bench figures of the derivative are given in
its run record in ``runs/``.

Outline
-------

The utilization rule of 53% is the floorplan check's figure at placement, cells and macros
over the core, and the derivative holds it within one point. The figure grows between
synthesis and placement, so the outline is derived from the synthesized area and the growth
that release 1.0 measured. Both outlines are fixed before placement.

The flow's synthesis of the partition at two lanes with the change gives 20,455 standard
cells.

.. list-table:: Partition area at synthesis
   :header-rows: 1

   * - item
     - area
   * - 20,455 standard cells
     - 265,939.2 um\ :sup:`2`
   * - five macros (from their Liberty and LEF)
     - 587,014.1 um\ :sup:`2`
   * - total
     - 852,953.3 um\ :sup:`2`

In release 1.0 the standard cells grew from synthesis to placement by scan replacement,
repair and the clock tree, while the macros stayed as they were.

.. list-table:: Growth of release 1.0's standard cells
   :header-rows: 1

   * - stage
     - standard cells
     - utilization of the core
   * - synthesis
     - 324,748.2 um\ :sup:`2`
     - 50.2%
   * - placement
     - 381,846 um\ :sup:`2`
     - 53.4%

The growth factor is 381,846 / 324,748.2 = 1.1758. Applied to the derivative it gives the
core.

.. list-table:: Derivation of the partition core
   :header-rows: 1

   * - quantity
     - value
   * - standard cells expected at placement (265,939.2 x 1.1758)
     - 312,697 um\ :sup:`2`
   * - with the five macros
     - 899,711 um\ :sup:`2`
   * - core at 53.0%
     - 1,697,568 um\ :sup:`2`

The shape follows from the top. The four partitions stand in a row with 40.32 um channels
and margins of 34.56 um west and east of the row, and the die is 270.9 um higher than a
partition, as in release 1.0. The partition's core keeps the released margins of 10.08 um
on the west and east, 11.34 um on the south and 12.6 um on the north. Widths lie on the
site grid (0.48 um) and heights on whole rows (3.78 um).

A die of exactly 2.5:1 gives a partition core of 1,090.08 x 1,557.36 um. That core failed
at the power grid. The core grid's TopMetal1 straps lie 50.4 um apart from 12 um inside the
core's west edge, so the last strap ended 15.7 um short of the east edge, and the rails
beside the macro column, which stands against that edge, had no strap to reach (PDN-0179).
The core is therefore 1,080.0 um wide, which leaves 5.6 um after the last strap (5.1 um in
release 1.0), and 416 rows high to keep its area. The top then comes to 2.46:1. Both
outlines were fixed at the floorplan, before any placement.

.. list-table:: Outlines
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.0
   * - partition die
     - 1,100.16 x 1,596.42 um
     - 1,150.08 x 1,630.44 um
   * - partition core
     - 10.08 11.34 1,090.08 1,583.82 (1,080.00 x 1,572.48 um)
     - 10.08 11.34 1,140.00 1,617.84 (1,129.92 x 1,606.50 um)
   * - partition core area
     - 1,698,278 um\ :sup:`2`
     - 1,815,217 um\ :sup:`2`
   * - utilization at placement
     - 53.0% expected, 53.1% measured
     - 53.4% measured
   * - top die
     - 4,590.72 x 1,867.32 um (2.46:1)
     - 4,790.40 x 1,901.34 um (2.52:1)
   * - top core
     - 10.08 11.34 4,580.64 1,855.98
     - 10.08 11.34 4,780.32 1,890.00
   * - channels between partitions
     - 40.32 um
     - 40.32 um

The utilization at placement is the floorplan check's figure on the derivative's first
placement (runs/20).

Macro placement
---------------

The macro placement is designed for the smaller outline from the data flow, and it is not
a shrink of the released one. The five macros stay in one column, because each is 685 to
784 um wide and no two fit side by side in a core 1,090 um wide. In release 1.0 the column
stands in the middle and splits the logic into two side strips, and the row banks, which
ingress writes, stand about 1,300 um from the port edge. In the derivative the column
stands against the east edge of the core, from the north edge down. The logic then forms
one connected region, a strip of about 280 to 380 um along the west edge and the band
between the column and the port edge, and each channel of the column opens into it.

.. list-table:: Macro column, north to south
   :header-rows: 1
   :widths: 40 10 14 36

   * - item
     - orient
     - height (um)
     - pin edge faces
   * - accumulator bank 0
     - R0
     - 219.77
     - south, accumulator channel
   * - accumulator channel (read, hazard compare, add, write-back)
     -
     - 170
     -
   * - accumulator bank 1
     - MX
     - 219.77
     - north, accumulator channel
   * - gap between backs (kept free of cells)
     -
     - 30
     -
   * - row-buffer bank 0
     - R0
     - 136.97
     - south, row-buffer channel
   * - row-buffer channel
     -
     - 150
     -
   * - row-buffer bank 1
     - MX
     - 136.97
     - north, row-buffer channel
   * - gap between backs (kept free of cells)
     -
     - 30
     -
   * - phase table
     - R0
     - 118.78
     - south, the band above the port edge

This order follows the data. The row banks move to about half their released distance
from the port edge, which shortens the ingress path. The accumulator's read, compare, add
and write-back loop stays in the channel between its two banks. The phase table faces the
band where the phase generator and the tap fetch sit. Every pin edge stays more than
200 um from the port edge.

The ports keep the released pin order. The result and ingress ports (``res_``, ``pix_``)
lie on the west half of the south edge, under the logic strip. The drift and configuration
ports (``drift_``, ``cfg_``) lie on the east half, under the column, where the phase
generator and the register block are placed.

The placement is judged against the released arrangement by its worst paths, its wire
length and its congestion map. The derivative's run record in ``runs/`` gives that
comparison.

Clock structure
---------------

Release 1.0 balanced its clock by ECO after the trees were built and missed the interface
clock skew limit. The derivative designs its clock structure in from the start.

In the partition, the script before the tree (``flow/tdi_partition_lanes2/clock_tree.tcl``)
builds the first levels itself.

.. list-table:: Partition clock branches
   :header-rows: 1
   :widths: 22 18 60

   * - cell
     - kind
     - drives
   * - root buffer
     - sg13g2_buf_16
     - the two branch buffers, placed in the first row above the ``clk`` pin
   * - port branch
     - sg13g2_buf_8
     - the 262 port registers and the two flops of the reset synchronizer
   * - core branch
     - sg13g2_buf_16
     - every other register, the five SRAMs' clock pins and the three clock gates

The port registers are the first registers after each data input and the last before each
data output. Most stand at the port edge, but those behind ``res_ready`` and the result
outputs stand in the accumulator channel, so the port branch reaches both places. The tree
builder builds the two branches and the three gated nets, and nothing above them. Because
it skips a net that holds a buffer placed by a timing step, the branch buffers are marked
as netlist cells.

After the tree (``flow/tdi_partition_lanes2/clock.tcl``) the port registers are brought to
the branch's latest arrival, one cell per leaf group for groups early by 20 ps or more.
The cell that drives the registers is a buffer, since a delay cell driving seven registers
gave them 183 ps of clock slew. Two more passes after legalization and a pass that only
resizes correct the cells on their legal places. Delay cells in front of the branch buffer
then bring the branch's mean to the mean arrival of all other registers, not to their
latest (rule D1), and a last pass resizes the leaf cells against targets moved by the
same amount. The clock gates stay leaves of the core branch, so that each enable is
checked against the clock of the registers that compute it.

The partition is timed alone, and its views are written, with the 50 ps slew that the top's
distribution gives at the pin and no driving cell, so that the top does not count a driver
twice (the 270 ps gap of release 1.0).

The top distributes ``clk`` to the four partition pins through the released H-tree of
sg13g2_buf_16, four buffers and three matched wires to each pin, with no delay chains. Its
own registers hang on a tap at the root. After the tree, delay cells in front of the tap and
per-register balancing bring each of the top's interface registers to the partition pins'
arrival plus the partition's latency at the ports that the register talks to, as the
partition's views state it port by port. The balancing cells that drive registers are
buffers. The top's closure ECO balances the same registers again on the routed extraction,
with the four partition pins brought to one arrival, and then repairs hold at both
corners.

The port budgets count from the mean arrival. With the top's registers on the partition's
mean, ``rst_n`` reaches the partitions about 1 ns after the 3.8 ns that the top pin's budget
allows, through the buffers of the top strip. The partition therefore takes ``rst_n``
5.0 ns after its mean arrival (``constraints/tdi_partition_lanes2.sdc``), and its own repair
speeds the reset distribution to suit. The top's clock step stops unless setup and the
``rst_n`` recovery into every partition instance are met
(``flow/marapi_tdi_lanes2/clock.tcl``).

The target is an interface clock skew within 100 ps at the slow corner. It is judged on
the routed databases of both levels with their own extractions. The global-route figure
serves as a trend only, because it reads the partition's tree about 500 ps late. The
derivative's run records in ``runs/`` give the skew and the insertion delay at the slow
corner.
