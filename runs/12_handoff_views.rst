Hand-off views of the frozen design
===================================

``make views`` was extended to write the whole hand-off set into ``build/views/frozen``:
GDS, netlist, abstract and three timing views of each level, sign-off's SPEF and effective
SDC of each mode and corner, both pin orders, the partition's port budgets, the clock
latency that the views state, and a manifest. Before, it copied the flow's single SPEF and
the mode-selecting constraints, and the top's timing views had no latency report.

Run
---

The databases are those of a rebuild of ``main`` whose flow inputs hash the same as
f9e725a at every stage of both levels (``build/<level>/hash``), with the sign-off runs of
both levels on them. They were taken as they stood, so that nothing was rebuilt:

.. code-block:: text

   make -o build/marapi_tdi/eco.done top-abstract FLOW_THREADS=3
   make -o build/marapi_tdi/eco.done -o build/tdi_partition/abstract.done views FLOW_THREADS=3

The top's three timing views, each in a session of its own, and the three latency reports
took about 90 s together. The collection, with the budgets read in two OpenROAD sessions,
took 38 s.

.. code-block:: text

   views: tdi_partition port budgets from constraints/tdi_partition.sdc
   port_budgets: 25 port groups in mode func
   port_budgets: 25 port groups in mode shift
   views: manifest
   views: 37 files in build/views/frozen

The check of the top's pin order against its written abstract passed. The budgets'
reference register (``u_register_block.staged_offset[29]$_DFFE_PN0P_/CLK``) is the one that
sign-off's slow effective SDC names.

The views' clock latency
------------------------

``clock_latency.txt`` reads each view's ``min_clock_tree_path`` and
``max_clock_tree_path`` (rising edge, ns, no derate):

.. code-block:: text

   view                   clock     min rise  min fall  max rise  max fall
   marapi_tdi_fast        clk          1.586     1.657     0.921     0.963
   marapi_tdi_slow        clk          1.853     1.948     2.064     2.166
   marapi_tdi_typ         clk          2.264     2.417     1.319     1.402
   tdi_partition_fast     clk          0.825     0.859     1.077     1.109
   tdi_partition_slow     clk          1.644     1.727     2.142     2.294
   tdi_partition_typ      clk          1.117     1.186     1.423     1.543

The top's maximum is below its minimum at the typical and fast corners.
``write_timing_model`` chooses the sink on its latency with a macro's own clock tree path
counted in, but writes only the arrival at the macro's clock pin. The latest register is
inside a partition at every corner, and at the slow corner the model chose one for the
earliest as well, so those figures stop at a partition's ``clk`` pin.
``scripts/view_latency.tcl`` now reports the latency in the same set-up with
``report_clock_latency -include_internal_latency`` (derated):

.. code-block:: text

   marapi_tdi_slow   clk   3.35  4.31   (latest: u_partition_1/clk at 2.17, its tree 2.14)
   marapi_tdi_typ    clk   2.15  2.81   (latest: u_partition_1/clk at 1.38, its tree 1.42)
   marapi_tdi_fast   clk   1.51  2.04   (latest: u_partition_3/clk at 0.97, its tree 1.08)

The Integration Notes give these figures and tell the integrator to use them in place of
the top view's clock tree path.

Not produced
------------

The ECO's views (``make eco-views``) were not written, because the dark-level ECO's
results were not there yet. The target was run without them and stopped before writing,
listing each missing input. The partition's views were not rewritten: they are the
frozen ones that the top was built and signed off against.
