Clock tree and routing of both levels
=====================================

After the accumulator's SRAM outputs were registered (commit d62d887) the partition placed
at +0.06 ns and 53.4% utilization. The runs that decided the flow's settings:

- Partition global route did not converge with the layer adjustments 0.65/0.5/0.15 on
  Metal2, Metal3 and above. A congestion probe on the clock-tree database found 57
  overflows at the west mouth of the accumulator channel (x 30 to 260 um, y 712 to 770 um);
  0.3/0.3/0.15 gave none, and 0.5/0.4 overflowed again. Detailed routing then went from
  15,087 markers at iteration 0 to 0 at iteration 7, and two antenna rounds left none.
- The top's -2.92 ns came from the flow's own view of the test controls and resets:
  ``scan_en`` and ``test_mode`` were timed at the core period, and the reset pins'
  crossing bounds ignored their input budgets. Repair had strung 22 to 34 buffers into
  the reset net chasing those paths. With the flow-only constraints corrected, the top
  placed at +0.71 ns.
- The partition's first timing view, written from its placement with ideal clocks,
  subtracted a 4.95 ns clock path from every setup arc (``res_ready`` appeared to need its
  data 1.37 ns early). Views written after the clock tree, without the clock driver, one
  corner per session, give 1.8 to 2.4 ns.
- The tree builder left the partitions' registers 0.2 to 0.4 ns early; delay buffers on
  each partition clock pin bring them within 41 ps of the top's mean at the slow corner
  (340 ps at the fast corner).
- Placement regions made the global placer diverge (GPL-0304/0305), so the pin registers
  are fixed under their pins instead; the merger then sits at x = 213 um, by the out_ pins.

=================== ============ ======= ====== ====== ========== ===========
level               stage        WNS     TNS    hold   overflow   router DRC
=================== ============ ======= ====== ====== ========== ===========
partition           placed       +0.06   0      n/a    n/a        n/a
partition           clock tree   -0.01   -0.01  +0.08  n/a        n/a
partition           routed       +0.24   0      -0.14  0          0
top                 placed       +0.71   0      n/a    n/a        n/a
top                 clock tree   +0.32   0      +0.08  n/a        n/a
top                 routed       +0.40   0      -0.01  0          0
=================== ============ ======= ====== ====== ========== ===========

Hold after routing comes from the flow's single extraction used at both corners; sign-off
extracts each corner (runs/03).
