===================================
marapi-tdi Interface Specification
===================================

marapi_tdi sits between the link deserializer, which delivers the sensor's pixels, and the
framer, which takes the finished lines. A metrology controller on its own clock delivers
interferometer samples and register writes as in-band packets. All signal pins lie on the
south edge of the block. This document gives every port and register, the format and timing
of each interface, and the outcome wherever two requests can meet on one address or
resource. The function behind it is described in the marapi-tdi Specification.

Top ports
=========

Every input is registered at the pins before use, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 60

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 118 MHz (8.474 ns).
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously.
   * - ``in_valid``
     - in
     - 1
     - clk
     - Ingress beat.
   * - ``in_sol``
     - in
     - 1
     - clk
     - Start of line, with beat 0 of row 0.
   * - ``in_data``
     - in
     - 96
     - clk
     - Lane l in bits [12l+11:12l], one 12-bit pixel per lane.
   * - ``out_valid``
     - out
     - 1
     - clk
     - Output beat.
   * - ``out_ready``
     - in
     - 1
     - clk
     - Framer ready.
   * - ``out_sol``
     - out
     - 1
     - clk
     - First beat of an output line.
   * - ``out_data``
     - out
     - 32
     - clk
     - Sum of the even column in [15:0], of the odd column in [31:16].
   * - ``met_clk``
     - in
     - 1
     -
     - Metrology clock, 50 MHz (20 ns), asynchronous to clk.
   * - ``met_rst_n``
     - in
     - 1
     -
     - Metrology reset, active low, asserted asynchronously.
   * - ``met_valid``
     - in
     - 1
     - met_clk
     - Metrology word offered.
   * - ``met_ready``
     - out
     - 1
     - met_clk
     - Metrology word accepted at this edge if ``met_valid`` is high.
   * - ``met_data``
     - in
     - 32
     - met_clk
     - Metrology word.
   * - ``sts_overflow``
     - out
     - 1
     - clk
     - An output line was lost because no slot was free. Sticky.
   * - ``sts_clamped``
     - out
     - 1
     - clk
     - The drift unit clamped a sample. Sticky.
   * - ``sts_line_cut``
     - out
     - 1
     - clk
     - A line was cut by an early start of line. Sticky.
   * - ``test_mode``
     - in
     - 1
     -
     - Holds clock gates open and bypasses reset synchronizers. 0 and static in
       functional mode.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 20
     -
     - Chains 4p to 4p+3 in partition p, 16 to 18 at the top on clk, 19 at the top on
       met_clk.
   * - ``scan_out``
     - out
     - 20
     -
     - Same numbering. Tied to 0 in the RTL and connected by scan insertion.

.. list-table:: Port timing
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``in_*``, ``out_ready``, ``rst_n``, ``test_mode``, ``scan_en``
     - func
     - 3.8 ns on clk
     -
   * - ``out_valid``, ``out_sol``, ``out_data``, ``sts_*``
     - func
     -
     - 3.4 ns on clk
   * - ``met_valid``, ``met_data``, ``met_rst_n``, ``met_ready``
     - func
     - 10 ns on met_clk
     - 10 ns on met_clk
   * - every port (chain 19 on met_clk, the rest on clk)
     - shift
     - 20 ns
     - 20 ns

The budgets count from the mean clock arrival at the registers. Inputs are driven by an
sg13g2_buf_4 and outputs load 10 fF.

Ingress
=======

A line is 512 beats, rows 0 to 3 of 128 beats each. In beat b of row r, lane l carries the
pixel of column 128l + b, and all eight lanes carry a pixel in every beat. A beat is taken
at every rising clk edge at which ``in_valid`` is high. ``in_sol`` is high with beat 0 of
row 0 and low otherwise. The ingress has no ready, and beats may come back to back or with
gaps. The line period, from one ``in_sol`` beat to the next, must be at least 576 cycles.
A core reset restarts this count, so the ``in_sol`` sampled at edge E may come at any time.

The top accepts beats as follows.

- A beat with ``in_sol`` high always starts a new line at row 0, beat 0.
- A beat without ``in_sol`` is accepted only while the current line has fewer than 512
  beats. Beats after beat 511 are dropped.
- Beats before the first ``in_sol`` after a core reset are dropped.
- If a line has fewer than 512 beats when the next ``in_sol`` comes, it is a cut line. Its
  effect on the outputs is given in section Output lines.

Output
======

An output line is 512 beats. Beat k carries the 16-bit sums of columns 2k (``out_data[15:0]``)
and 2k+1 (``out_data[31:16]``), unsigned. ``out_sol`` is high on beat 0. A column that
received no contribution reads 0. A beat transfers at a rising clk edge at which
``out_valid`` and ``out_ready`` are both high. While ``out_valid`` is high and
``out_ready`` is low, ``out_valid``, ``out_sol`` and ``out_data`` hold. ``out_valid`` may
fall between beats of a line, so the framer must not rely on gap-free lines. Output lines
leave in increasing line number, each whole, in column order.

With the framer ready, a line takes more cycles than its 512 beats, because ``out_valid``
can fall anywhere in a line. The longest line is about 551 cycles, with three lanes and
lines back to back, where partition 0's cut-through reads its 128 pairs in 167 cycles and
``out_valid`` falls in every other cycle for beats 1 to about 39. With the framer ready, an
output line takes at most 576 cycles from its first beat to its last. The time between the
first beats of two outputs follows the input line period and the change of latency. The
output latency is counted from the rising edge at which the input register samples beat
511 of input line L+3 to the rising edge at which beat 0 of output L transfers. It is at
most 20 cycles while the framer is ready and every earlier output that leaves has left by
then.

Output L-1 may still be leaving where the last beats of two input lines come closer than
an output line takes. The line period allows that: a line with its spare cycles before its
last row, followed by one without, puts the two last beats 512 cycles apart. Output L then
waits for output L-1, which is a conflict in the sense of the latency requirement, and the
latency is not bounded by 20 cycles. The testbench measured 58 cycles there (the
back-to-back part of the dark-level run, whose ingress the frozen design receives in the
same way), and 19 cycles with lines back to back at their full 576-cycle period
(back_to_back).

The framer can hold ``out_ready`` low without stopping the ingress, because the sums wait
in their slots. Output L must have left completely by the start of input line L+7, which
reuses its slot. With 576-cycle lines and the framer otherwise ready, a single stall shorter
than about 1,150 cycles (1,190 with two lanes) loses no line. That is three line periods
(1,728 cycles) less the time from the start of line L+4 to the last beat of output L, which
is up to 20 cycles of latency and a line of up to about 551 cycles where line L+3 has its
spare cycles before its last row, so that its last row-3 beat comes in the cycle before
line L+4 starts. A longer stall loses whole lines and sets ``sts_overflow``.

Metrology port
==============

Handshake and crossing
----------------------

A word transfers at a rising ``met_clk`` edge at which ``met_valid`` and ``met_ready`` are
both high. ``met_ready`` comes from a register and is low while either side of the 8-word
FIFO is in reset, after a reset until the write side has seen, through a two-flop
synchronizer, that the read side has left reset, and when the FIFO cannot take another
word. It is set at an edge only if the FIFO level seen by the write side (from the
synchronized read pointer), plus the word in the pin register, plus one if ``met_ready`` is
already high, is 7 or less. A word offered while ``met_ready`` is high therefore always
has room. ``met_valid`` may fall before its word transfers, and that word is not taken.

The ``met_`` pins are registered on ``met_clk``, and a word that transfers at one edge is
written into the FIFO at the next. Its write pointer crosses to clk through two flops, and
the word is loaded into the read register at the following clk edge, where the packet
parser takes it.

.. list-table:: ``met_ready`` after a reset, counted in ``met_clk`` edges after the release
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - 2
     - The write side leaves reset. The read side takes this through a two-flop
       synchronizer on clk, leaves reset at the fourth clk edge after it and confirms its
       release at the fifth, at most 42.4 ns later.
   * - 4 to 6
     - The write side's two-flop synchronizer takes the read side's confirmation at edges 4
       and 5, or 5 and 6. The fourth ``met_clk`` edge comes 40 ns after the second.
   * - 6 or 7
     - ``met_ready`` is set.
   * - 7 or 8
     - The first word offered is accepted.

This holds for a release of ``met_rst_n``, of ``rst_n``, of both, after a one-cycle pulse
on ``rst_n`` and after a pulse on ``met_rst_n`` of the minimum length (section Resets). A
synchronizer that resolves late can add one edge.

Packets
-------

Words are headers or payload words. A packet is a header followed by its payload words.

.. list-table:: Word format
   :header-rows: 1
   :widths: 18 18 64

   * - word
     - bits
     - content
   * - header
     - [31]
     - 1
   * -
     - [30:28]
     - type: 0 DRIFT, 1 WRITE, others reserved
   * -
     - [27:12]
     - ignored
   * -
     - [11:0]
     - register address (WRITE), ignored otherwise
   * - payload
     - [31]
     - 0
   * -
     - [30:16]
     - ignored
   * -
     - [15:0]
     - data

.. list-table:: Packet types
   :header-rows: 1
   :widths: 16 18 66

   * - type
     - payload words
     - effect
   * - 0, DRIFT
     - 4
     - One drift sample, fields below.
   * - 1, WRITE
     - 1
     - Writes payload[15:0] to the address in header[11:0].
   * - 2 to 7
     - any
     - None. Payload words are discarded until the next header.

A header of any type aborts the packet that is still open, which is then lost whole. A
payload word with no open packet is discarded, and so are payload words beyond a packet's
count. Only writes to 0x000 and to 0x100 to 0x1FF have an effect.

.. list-table:: Drift sample fields
   :header-rows: 1
   :widths: 10 12 78

   * - word
     - bits
     - field
   * - W1
     - [15:0]
     - shift, signed, 1/256 column: the cross-scan shift at column 512 of row 0
   * - W2
     - [15:0]
     - yaw, signed, 1/256 column per stage row
   * - W3
     - [15:0]
     - mag, signed, 2^-16 column per column
   * - W4
     - [3:0]
     - along-scan line step of rows 0 to 3, bit r = step_r. Bits [15:4] are ignored.

The drift unit clamps each sample to full drift and sets ``sts_clamped`` when it does. The
formulas are in the marapi-tdi Specification, section Drift.

The drift unit sends a sample to the partitions as four ``drift_`` beats on consecutive
cycles, rows 0 to 3, with the same slope in each. It is busy for 7 clk cycles per sample,
and the parser takes no word from the FIFO during that time.

A packet is committed within 40 clk cycles after its last word transfers at ``met_``.
Committed means that its sample or partition write is live in every partition, or that its
CLEAR write has acted on the status pins. A packet is committed whole or not at all, and
packets are committed in the order in which they arrive.

.. list-table:: Commit latency, from the ``met_clk`` edge that accepts the last word
   :header-rows: 1
   :widths: 20 40 40

   * - packet
     - reaches
     - clk cycles
   * - WRITE
     - partition port register
     - about 8.4, one more with a late synchronizer, up to 12.6 behind a DRIFT
   * - DRIFT
     - partition port register, row-3 beat
     - about 14.4, up to 14.5

The partition's own step from its port register to the live values comes on top, and the
total stays well under 40.

Registers
=========

The port is write-only. Status is visible on the ``sts_`` pins.

.. list-table:: Address map
   :header-rows: 1
   :widths: 14 18 10 10 48

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x000
     - CLEAR
     - [2:0]
     - none
     - Bit 0 = 1 clears ``sts_overflow``, bit 1 = 1 clears ``sts_clamped``, bit 2 = 1
       clears ``sts_line_cut``. Other bits are ignored.
   * - 0x100
     - ROW_ENABLE
     - [3:0]
     - 0xF
     - Bit r = 0 makes stage row r contribute 0. Other bits are ignored.
   * - 0x101 to 0x104
     - DARK_OFFSET_0 to DARK_OFFSET_3
     - [11:0]
     - 0
     - Dark level of stage rows 0 to 3 in [11:0], subtracted from every pixel of its
       row with saturation at 0 before resampling. Bits [15:12] are ignored. Present
       from the dark-level ECO on. In the frozen design these addresses have no effect.
   * - other
     -
     -
     -
     - No effect.

The top forwards every write to 0x100 to 0x1FF, unfiltered, on the ``cfg_`` broadcast with
``cfg_addr`` = address[7:0], and each partition decodes its own registers from all eight
address bits. Every write reaches the four partitions at the same edge, so they always hold
the same ROW_ENABLE and DARK_OFFSET values. ROW_ENABLE and DARK_OFFSET take effect as given
in section Configuration and drift against the line.

.. list-table:: Status outputs
   :header-rows: 1
   :widths: 18 41 41

   * - pin
     - set when
     - cleared by
   * - ``sts_overflow``
     - A non-priming line starts and the slot of its output is still busy.
     - CLEAR bit 0, or a core reset.
   * - ``sts_clamped``
     - The drift unit clamps the slope or an offset of a sample, which happens only when
       the value lies strictly outside its bound. It rises within the commit time of its
       packet (section Packets), before any later packet acts.
     - CLEAR bit 1, or a core reset.
   * - ``sts_line_cut``
     - A line is cut, that is an ``in_sol`` beat is accepted while the current line has
       fewer than 512 accepted beats. The first line after a reset never sets it.
     - CLEAR bit 2, or a core reset.

For an ``in_sol`` beat sampled at edge t, the top decides keep, overflow and cut at edge
t+1. Every ``sts_`` pin follows its flag one cycle later, so ``sts_overflow`` and
``sts_line_cut`` rise at t+2.

Partition ports
===============

Every partition port lies on the partition's south edge and is registered inside the
partition, except ``res_ready``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - The block's ``rst_n`` pin, unsynchronized. The port registers take it directly,
       and the partition synchronizes it for everything else (two flops, asynchronous
       assertion, bypassed in ``test_mode``).
   * - ``part_id``
     - in
     - 2
     - Partition number, tied at the top (0 to 3).
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Chains of this partition. ``scan_out`` is tied to 0 in the RTL.
   * - ``pix_valid``
     - in
     - 1
     - An accepted ingress beat.
   * - ``pix_sol``
     - in
     - 1
     - Line start, with beat 0.
   * - ``pix_keep``
     - in
     - 1
     - With ``pix_sol``: open slot (n+1) mod 8 for the line n that starts.
   * - ``pix_lane_a``
     - in
     - 12
     - Pixel of column 256p + b.
   * - ``pix_lane_b``
     - in
     - 12
     - Pixel of column 256p + 128 + b.
   * - ``pix_halo``
     - in
     - 12
     - Beats 0 to 15: column 256p + 256 + b (east, 0 for p = 3). Beats 112 to 127:
       column 256p - 128 + b (west, 0 for p = 0). Other beats: 0.
   * - ``drift_valid``
     - in
     - 1
     - A drift beat.
   * - ``drift_row``
     - in
     - 2
     - Stage row of the beat.
   * - ``drift_offset``
     - in
     - 13
     - offset_r, signed, 1/256 column.
   * - ``drift_slope``
     - in
     - 12
     - slope_r, signed, 2^-16 column per column.
   * - ``drift_step``
     - in
     - 1
     - step_r, the along-scan line step of the row.
   * - ``cfg_valid``
     - in
     - 1
     - A register write.
   * - ``cfg_addr``
     - in
     - 8
     - Offset in the partition range 0x100 to 0x1FF.
   * - ``cfg_data``
     - in
     - 16
     - Write data. Bits [11:0] are read from the dark-level ECO on, bits [3:0] before
       it. Bits [15:12] are never read.
   * - ``res_valid``
     - out
     - 1
     - Result pair offered.
   * - ``res_ready``
     - in
     - 1
     - Result pair taken at this edge if ``res_valid`` is high. Not registered inside.
       It only selects between two queue states that the partition prepares in advance
       (8 cell levels).
   * - ``res_sol``
     - out
     - 1
     - First pair of an output line.
   * - ``res_slot``
     - out
     - 3
     - Output line number mod 8 of the line being sent, valid with ``res_valid``.
   * - ``res_data``
     - out
     - 32
     - Pair of sums, even column in [15:0].

The ``pix_`` stream carries exactly the accepted beats, so every partition sees the same
lines and applies the same cut rule. The ``drift_`` interface carries a sample as four
beats in consecutive cycles, rows 0 to 3, row 3 last. The partition stages rows 0 to 2 and
updates its live drift for all four rows together after row 3. The ``cfg_`` interface
carries one write per ``cfg_valid`` cycle. The ``res_`` interface is valid/ready, one pair
of one output line per transfer, pairs 0 to 127 in order, with ``res_sol`` on pair 0.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - resource
     - requests
     - outcome
   * - row-buffer ring
     - Row writer (port A) against tap fetch (port B).
     - A row is read from its west end once the halo pair of its beat 127 is written.
       Its last lane pairs land one and two cycles later, long before the reader reaches
       them, and the RTL asserts it. The ring slot is written again three rows later,
       after the row has been read. No address is read and written in one cycle. A cut
       line's new row 0 reuses the abandoned row's slot, which is never read, and the
       abandoned row's pending lane writes are dropped.
   * - accumulator port A
     - Accumulate read against readout read.
     - The accumulate read wins. The readout uses port B of that bank if it is free
       (three lanes), or waits.
   * - accumulator port B
     - Write-back against slot clear and readout read.
     - The write-back wins. The clear wins over the readout once it is urgent, and
       otherwise gives way. The clear of an opened slot ends within 128 cycles of the
       line start, before the first contribution to that slot. The marapi-tdi
       Specification, section Memories, gives the schedule and the urgency rule.
   * - accumulator word
     - Accumulate read against a write-back in flight to the same word.
     - Cannot occur, because two visits to one word are at least one row apart. The RTL
       asserts it. A readout read of a word follows its write-back.
   * - phase table
     - Consumption read against generator write.
     - The read wins. The generator writes row r of the next line only after the last
       group of row r's pass in the current line has been selected.
   * - slot
     - Contribution against a slot that is not open.
     - The contribution is discarded.
   * - busy bit
     - Keep decision for an ``in_sol`` beat sampled at edge t against the last beat of
       the output that holds the bit.
     - The bit counts as free only if that last beat transferred at edge t-1 or earlier,
       because the clear is registered. If it transferred at edge t, the bit is still set,
       the output of the new line is lost and ``sts_overflow`` is set.
   * - busy bit
     - A line start that finds its slot free against a busy clear landing in the same
       cycle.
     - The line start sets its bit, whatever the clear touches.
   * - merger
     - Four partitions' results.
     - Fixed order: partition 0 pairs 0 to 127, then partitions 1, 2 and 3. The four
       partitions always present the same ``res_slot``, and the RTL asserts it.
   * - status bit
     - CLEAR write against a set event in the same cycle.
     - The set wins, and the bit stays 1.
   * - packet parser
     - A header arriving before the current packet is complete.
     - The open packet is lost whole, and the header starts a new packet.
   * - packet parser
     - A payload word with no open packet.
     - Discarded.
   * - live drift
     - A line start during the four drift beats of a sample.
     - The shadow takes the old sample for all four rows, because the partition updates
       them together after row 3.
   * - generations
     - A packet against a line start.
     - See section Configuration and drift against the line.
   * - DARK_OFFSET
     - A write and a ``pix_sol`` beat taken at the same edge by the partition's port
       registers.
     - The line that starts uses the old value, and the write is used from the next
       line on.
   * - halo column
     - The two partitions that hold a column (240 to 271, 496 to 527, 752 to 783).
     - Both subtract the same DARK_OFFSET value of the same generation and store the
       same pixel, because the four partitions take every ``pix_`` beat and every
       ``cfg_`` write at the same edge.

Configuration and drift against the line
----------------------------------------

Each partition keeps three generations of its drift and ROW_ENABLE. Live values change
when a packet is committed. The shadow is copied from live when the partition registers
``pix_sol``, and the phase generator copies the shadow into its build copy when it starts
building the next line. Line m is therefore resampled with the values that were live at the
start of line m-1.

DARK_OFFSET has two copies, live and a line copy taken when the partition registers
``pix_sol``, because only the row writer uses it and it does so while the line arrives.
Line m is therefore written into the row buffers with the offsets that were live at its
own start. At the partition's ports, a DARK_OFFSET write taken at edge w is used by the
line whose ``pix_sol`` beat is taken at edge s if w <= s-1, and first by the next line if
w = s. The ``pix_sol`` beat itself is subtracted with the same value as the rest of its
line.

For a packet whose last word transfers at ``met_``, with line n the line whose ``in_sol``
comes next, the first line that uses it is as follows.

.. list-table::
   :header-rows: 1

   * - packet
     - last word at least 40 clk cycles before the ``in_sol`` beat of line n
     - less than 40 clk cycles before it
   * - drift sample, ROW_ENABLE
     - n+1
     - n+1 or n+2
   * - DARK_OFFSET
     - n
     - n or n+1

In the last column either line can come first, and the testbench sends no packet in that
window.
A CLEAR write acts on the status pins when it is committed and does not depend on the
line.

Resets
======

Edge E is the second rising clk edge at which ``rst_n`` is high, the edge at which the
synchronized core reset releases. The ingress pins are registered by flops that take their
reset from the pin, so they already sample at edge E, and the line logic that judges the
beat is out of reset from E on.

``met_clk`` may start at any time after the release. ``met_ready`` then follows the table
in section Handshake and crossing from its first edges, and the clk domain runs with the
reset values meanwhile.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - ``rst_n`` alone
     - ``met_rst_n`` alone
   * - lost
     - Every line in progress, every slot, every output line that has not left
       completely (a line cut by the reset stops where ``out_valid`` falls), the busy
       bits, the FIFO contents and the open packet. Live drift becomes 0, ROW_ENABLE 0xF,
       DARK_OFFSET 0, all three statuses 0.
     - The FIFO contents and the open packet.
   * - continues
     - Nothing in the clk domain. The metrology write side is held in reset.
     - Lines, slots, outputs, statuses, live drift and registers. A packet whose last word
       transferred less than 40 cycles before the assertion is committed whole or lost
       whole, and the order is free.
   * - during the reset
     - Ingress beats are dropped, ``out_valid`` is low, ``met_ready`` is low.
     - ``met_ready`` is low.
   * - first access after
     - An ``in_sol`` beat sampled at edge E is accepted and starts line P, a priming
       line, numbered 0. A beat sampled at E-1 or earlier meets the line logic still in
       reset and is dropped.
     - A word offered at the first ``met_clk`` edge at which ``met_ready`` is high (the
       seventh or eighth after the release, section Handshake and crossing) is accepted.
       The parser discards words until the next header, so it is processed if it is a
       header.

After a core reset, ``met_ready`` rises again once the write side has left reset and has
seen the read side's release, so the metrology port's first access follows the same rule
as after a metrology reset. A DARK_OFFSET write sent in that first access takes effect as
given in section Configuration and drift against the line. Until it takes effect, the lines
use offsets of 0 after a core reset, and after a metrology reset alone the values held
before it. Either reset pin resets both sides of the FIFO. The write side's reset is asserted
asynchronously by either pin and the read side's by ``rst_n``. ``met_rst_n`` reaches the read
side through the write side's reset and a two-flop synchronizer on clk, two or three clk
edges after its assertion, so that the parser's state is cleared just after an edge and a
packet is committed whole or lost whole.

Hold ``rst_n`` and ``met_rst_n`` low for at least 4 ns. Each pin feeds several separate
two-flop synchronizers (the top's core reset, each partition's own and both FIFO sides), and
a pulse that one of them misses would reset one part of the block and not another. At the
slow corner the flops need 1.3 ns low at the slowest slew of the reset trees (0.80 ns), and
the trees shrink a pulse by up to 0.52 ns from the pin to a flop, 0.32 ns in the top and
0.20 ns in a partition (release 1.0.1, runs/26). The 4 ns keeps twice that in hand and
stays within one clk cycle, so the one-cycle ``rst_n`` pulse of the table in section
Handshake and crossing is legal.

Output lines
============

Line numbers n count the ``in_sol`` beats that the top accepts. The first line after a core
reset, and the line right after a cut line, are priming lines. Output L is fed by input
lines L-1 to L+3. Output L leaves exactly when all of the following hold:

- line L-1 started as a non-priming line,
- the slot of output L was free when line L-1 started, so output L was kept,
- none of lines L-1 to L+3 is a cut line,
- the core was not reset before output L left.

Output L leaves once row 3 of line L+3 has been resampled, so it waits while line L+3 has
not arrived. A line that is not kept because its slot was busy sets ``sts_overflow``. A
priming line never keeps its output and never sets ``sts_overflow``.

.. list-table:: Consequences
   :header-rows: 1
   :widths: 30 70

   * - event
     - output lines
   * - core reset, first line P
     - P and P+1 never leave. P+2 is the first output that can leave.
   * - cut line m
     - Outputs m-3 to m+1 are lost, and m+2 is lost because line m+1 is priming. Output
       m-4 and earlier, and m+3 and later, leave. ``sts_line_cut`` is set when line m+1
       starts.
   * - overflow at the start of line n
     - Output n+1 is lost whole, and every other output leaves.
   * - metrology reset
     - No output is affected.
