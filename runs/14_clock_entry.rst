Clock entry and distribution, judged at global routing
======================================================

The interface skew misses the specification's 100 ps by a wide margin on the frozen design
(392 ps on sign-off's extraction, runs/10). Earlier balancing ECOs (runs/09) missed for a
gap of about 270 ps between the partition timed alone and the partition timed flat. This
run finds the cause of that gap, removes it, and replaces the top's delay chains on the
partition clock pins with a distribution built by script. It is switched on by
``CLOCK_ENTRY=1``, which the build does not set, and was judged at global routing.

Cause
-----

``scripts/clock_entry.sh`` on the rebuilt design (u_partition_2, port drift_offset[5], slow
corner, sign-off's extractions) gave:

.. code-block:: text

   alone  clk port driven by sg13g2_buf_4 (set_driving_cell): slew 411 ps at the port
          clkbuf_0_clk/A 352/389 ps (early/late), slew 506 ps; drift_offset_q[5] 2035/2250 ps
   view   last delay buf_8 drives the pin at 1924/2127 ps, slew 198 ps; view states min/max
          clock tree path 1644/2142 ps and clk pin capacitance 234 fF
   flat   driver 1862/2058 ps; clkbuf_0_clk/A 2011/2222 ps, slew 362 ps;
          register 3641/4024 ps, so 1779/1966 ps after the driver

The partition's clock port runs about 1 mm to its first buffers (234 fF). Alone, the
constraints drive that wire with a sg13g2_buf_4, which makes the partition about 270 ps
later than it is behind the top's sg13g2_buf_8. The balancing ECO read the partition
alone. The top's tree step also aligned the partition by the midpoint of the view's clock
tree paths over all registers, not by its port registers.

Design
------

Partition (``flow/tdi_partition/clock_entry.tcl``, after the tree):

- A sg13g2_buf_16 root buffer is placed in the first row above the clk pin and takes every
  load of the port net, so the port sees 19.6 fF (the view's clk pin capacitance, against
  234 fF) and the long wire is driven from inside.
- With the clock entry on, ``constraints/tdi_partition.sdc`` gives clk no driving cell and
  an input transition of 50 ps (``TDI_CLOCK_SLEW``, the slew of the top's last sg13g2_buf_16
  into one buffer input), in the flow and in the views. Sign-off keeps the limit's
  sg13g2_buf_4 on every port. The top's tree of run C delivered 37 ps at all four pins
  (slow corner, placement estimate), so the next run should take 40 ps; the 13 ps
  difference moves the root buffer's delay by a few ps.
- The 292 port registers are balanced to the latest one by ``scripts/clock_balance_partition.tcl``
  on placement estimates, then resized in further passes after legalization.
- The slow view session writes each data port's register latency beside the view
  (``tdi_partition_port_latency.txt``, 121 ports).

Top (``flow/marapi_tdi/clock_tree.tcl`` before the tree, ``clock_entry.tcl`` after it):

- An H-tree of sg13g2_buf_16 one row below the partitions' keep-out band: a root above the
  clk pin, a repeater half way to each point midway between partitions 0/1 and 2/3, a buffer
  there, and one beside each partition pin. Each pin is reached through four buffers and
  three wires of 595 um.
- The top's registers and its clock gate hang on a tap buffer at the root. The tree builder
  builds only that net, met_clk and the gated net (``CTS_ARGS`` with ``-clk_nets``).
- After the tree, delay cells go in front of the drift unit's clock gate (its 59 registers
  came 0.8 ns early, since the tree builder does not balance a gated net) and in front of
  the tap, until the latest interface register meets the latest partition pin plus the
  least port latency. ``scripts/clock_balance_top.tcl`` then matches each interface
  register to the latency of its ports, with passes after legalization as in the partition.

``make clock-entry-trial`` (``scripts/clock_entry_trial.sh``) runs both levels from their
placed databases to global routing and measures the skew there:

.. code-block:: text

   make CLOCK_ENTRY=1 FLOW_THREADS=6 PARTITION_VIEW_SOURCE=4_cts partition-cts partition-abstract
   make CLOCK_ENTRY=1 FLOW_THREADS=6 PARTITION_VIEW_SOURCE=4_cts top-cts partition-global-route top-global-route
   SKEW_TOP_ODB=.../marapi_tdi/.../5_1_grt.odb SKEW_PART_ODB=.../tdi_partition/.../5_1_grt.odb \
     SKEW_TOP_SPEF=none SKEW_PART_SPEF=none [SKEW_ESTIMATE_FROM=global_routing] scripts/interface_skew.sh

``interface_skew.sh`` can now estimate a level's wires from its global routes
(``SKEW_ESTIMATE_FROM=global_routing``) as well as from placement.

Results
-------

Both levels started from the frozen design's placed databases (copies; the partition's
stages before the tree were taken as they were, since its clock is ideal there). The top
was synthesized and placed again on the new views. Skew is ``interface_skew.sh`` on the two
``5_1_grt.odb`` with wires estimated from placement (the arrival midway between early and
late, slow corner). Setup and hold are the flow's own at the slow corner, after the tree
and after the repair at global routing.

.. list-table:: Interface skew and top timing
   :header-rows: 1

   * - run
     - partition pins
     - partition registers
     - top registers
     - worst pair
     - top setup / hold, tree
     - top setup / hold, global route
   * - frozen, sign-off extraction
     - 1960..2163 ps
     - 3832..4345 ps
     - 3937..4227 ps
     - 392 ps (u_partition_2/drift_offset[5])
     - -0.12 / +0.08 ns
     - sign-off +0.327 / +0.079 ns
   * - frozen, at global route
     - 2067..2158 ps
     - 3977..4415 ps
     - 4013..4447 ps
     - 429 ps (u_partition_3/res_ready)
     - -0.12 / +0.08 ns
     - -0.052 / +0.083 ns
   * - A: one balancing pass at the top
     - 1212..1237 ps
     - 3500..3904 ps
     - 3483..4091 ps
     - 572 ps (u_partition_3/res_data[18])
     - -0.37 / +0.07 ns
     - -0.346 / +0.080 ns
   * - B: three passes at the top
     - 1012..1020 ps
     - 3304..3687 ps
     - 3353..3603 ps
     - 278 ps (u_partition_3/res_data[18])
     - -0.39 / +0.08 ns
     - -0.412 / +0.080 ns
   * - C: last pass only resizes, both levels
     - 1009..1019 ps
     - 3301..3648 ps
     - 3270..3555 ps
     - 270 ps (u_partition_1/res_ready)
     - -0.30 / +0.08 ns
     - -0.343 / +0.080 ns

Run C, worst pair by interface (frozen at global route in parentheses): ``pix_`` 42 to
67 ps (286 to 379), ``cfg_`` 46 to 55 ps (69 to 162), ``drift_`` 218 to 228 ps (318 to
411), ``res_`` 227 to 270 ps (292 to 429). The top added 10 distribution buffers, 4 delay
cells (2 at the clock gate, 2 at the tap) and 244 balancing cells; the partition a root
buffer and 78 balancing cells. The partition's own setup and hold were -0.01 / +0.08 ns
after the tree and +0.042 / +0.080 ns at global route (frozen: -0.01 / +0.08 and
+0.025 / +0.080).

.. code-block:: text

   clock_entry: clock_root11286 (sg13g2_buf_16) at 575.04 11.34 drives 2 loads of clk
   balance: routed, before balancing (pass 1): 292 port registers, 2109..2471 ps, median 2360 ps, spread 362 ps
   balance: after the tree, balanced and legalized: 292 port registers, 2440..2792 ps, median 2485 ps, spread 353 ps
   clock_entry: 2 cells in front of u_drift_unit.u_clock_gate.u_cell/CLK, mean of 59 registers 2810 ps, target 2855 ps
   clock_entry: 2 cells in front of clock_tap/A, latest of 490 registers 3465 ps, target 3512 ps
   skew: u_partition_1 clock pin driven at 1019 ps (clock_partition_1/X); partition registers 3310..3648 ps, top registers 3270..3543 ps
   skew: largest top to partition difference 270 ps at u_partition_1/res_ready (top 3378..3378 ps, partition 3310..3648 ps)
   SKEW FAIL

Two parts of the problem are solved. The four partition pins are driven within 10 ps of
each other (91 ps on the frozen design at global route, 203 ps extracted). The boundary gap
is gone: the view's clock pin load fell from 234 to 19.6 fF, and at the ``pix_`` and
``cfg_`` ports, where a few registers each were matched to the latency timed alone, top and
partition registers came within 42 to 67 ps flat.

What limits it
--------------

The skew still misses, at 270 ps, so routing was not started. Two things limit it:

- Balancing on placement estimates does not converge. At the end of each pass the
  partition's port registers read 2403..2534 ps from the port, but after legalization and a
  new estimate 2440..2792 ps: 22 of the 292 registers, behind five balancing cells, stay
  about 300 ps behind the rest. Resizing alone is not the cause (in a probe a cell taken
  from sg13g2_dlygate4sd2_1 to sg13g2_buf_8 and back moved its register by 5 ps); the
  jumps come with cells that are added, taken out or moved by legalization, whose wires
  the pass does not see. ``res_ready`` alone clocks 209 of these registers, so its pair
  cannot fall below half their 338 ps spread. At the top the same effect leaves the
  register behind ``drift_offset[1]``, which feeds all four partitions, 220 ps late.
- The placement estimate is the only usable judge before routing. Estimated from the
  global routes, the partition's tree reads about 500 ps later than sign-off's extraction
  (frozen partition 0 registers 4539..5023 ps against 3953..4265 ps), which gives 970 ps
  on the frozen design and 1,039 ps on run C. runs/08 showed that a balance found on
  placement estimates does not survive routing, so the routed ECO passes of runs/09 would
  still be needed.

The balancing also costs the top 0.3 ns of setup at ``u_partition_*/rst_n``. The top's
registers now follow the partition's port registers, which were delayed to the latest
one, while the partition's other registers are clocked as early as the view's shortest
clock tree path (1848 ps), so the reset's budget into the partition shrank.

What was not run
----------------

Routing of either level, ``scripts/flat_timing.sh``, the fast corner's skew, sign-off and
CI were not run. The H-tree was given no routing layers of its own; the estimates use the
platform's clock wire RC. The routed ECO's balancing (``BALANCE_PORTS``,
``BALANCE_INTERFACE``) was not run on top of the clock entry. Without ``CLOCK_ENTRY`` the
flow does what it did, but the changed constraints, settings and scripts change the stage
hashes, so ``make`` reruns the frozen build's stages once.

