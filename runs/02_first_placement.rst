First placement of both levels
==============================

The partition and the top were taken through placement with the first full RTL
(commit 228bbbe, three resampler lanes), 8 threads, slow corner with 5% derates and
250 ps setup uncertainty, ideal clocks.

Partition
---------

The partition placed on its designed floorplan (1,150.08 x 1,630.44 um, the five SRAMs
in one column as facing pairs) at 49.1% utilization, 304,393 um2 of cells with 2,111
scan flops and 587,014 um2 of SRAM. Setup missed the 5% target:

.. code-block:: text

   Startpoint: g_acc_bank[0].u_acc_bank.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_accumulator.res_data[30]$_DFFE_PN0P_
     6.928    6.928 ^ g_acc_bank[0].u_acc_bank.u_macro/B_DOUT[30] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     ... inv_4, o21ai_1, nor2b_2, buf_8, a21oi_2, a22oi_1, a21o_1
                   8.591   data arrival time
                   7.890   data required time
                  -0.700   slack (VIOLATED)

130 of the 133 failing endpoints were in the accumulator. The 512x32 macros give their
data 6.9 ns after the clock at the slow corner, which leaves about 1 ns for logic, and
the readout's bank and port selects sat between the macro and its register. The fix was
in the RTL: every accumulator read port now feeds a plain flop, and the selects work a
cycle later (commit d62d887), at the cost of one cycle of latency (16 to 17).

Top
---

The top placed on a 4,790.4 x 1,901.34 um die with the four partitions in a row
(40.32 um channels) and a 239.7 um strip, but finished detailed placement at -2.92 ns
(TNS -51.65 ns), and the post-placement repair stopped with RSZ-0060 after inserting
1,434 hold buffers. The causes read from the paths: the repair fixed hold before any
clock tree existed; each partition's scan chain started at a flop far from its
``scan_in`` pin (2.16 ns of the budget); and the abstract's ``res_ready`` arc asked for
the data 1.37 ns before the edge. The next run repairs hold only after the clock tree
and starts each chain at the flop nearest its pin.

============ ============= ========== ========== ======= ========================
level        stage         WNS (ns)   TNS (ns)   util.   note
============ ============= ========== ========== ======= ========================
partition    placed        -0.70      -28.4      49.1%   accumulator read paths
top          placed        -2.92      -51.65     n/a     repair stopped (RSZ-0060)
============ ============= ========== ========== ======= ========================
