First synthesis and the resampler lane count
============================================

The partition was synthesized once with each legal lane setting, to choose
``RESAMPLER_LANES`` by the specification's sizing rule: the setting that brings the
partition nearer its 16,000-cell estimate.

Run: Yosys 0.69 ``read_slang`` of the partition RTL at commit f1a2207, then
``synth -flatten``, ``dfflibmap`` and ``abc`` against the kit's typical Liberty. The five
SRAM macros are left out of the count; clock gates are in it. No scan replacement, no
placement buffers.

============ ======== ========== ======================
lanes        cells    flip-flops distance from 16,000
============ ======== ========== ======================
2            13,856   2,123      -2,144
3            17,028   2,305      +1,028
============ ======== ========== ======================

Three lanes are nearer, so ``RESAMPLER_LANES`` is 3 and two lanes are the other legal
setting. The extra 3,172 cells are the third lane's four multipliers and its part of the
tap window. The third lane gives each row 42 spare cycles of its 128.

After the readout change below, the same script gave 17,751 cells for three lanes and
13,843 for two (commit 228bbbe), so the choice stands, with a margin of about 400 cells
in distance.

The same reading showed that the three-lane accumulator, as first written, read the
finished sums only through port A, which the accumulate reads hold three cycles in four
during a row. Worked through a line, partitions 1 to 3 then needed about 660 output
cycles against the 576-cycle line. The readout was changed to use whichever port of the
bank is free (see the specification, Memories). The two-lane setting was not affected:
its bench runs passed with line_cycles 576 and output_latency_cycles 15 (signoff run
--only design,bench at commit 8a34b93).
