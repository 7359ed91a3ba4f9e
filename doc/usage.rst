==================
marapi-tdi Usage
==================

You build and check marapi-tdi with make from the repository's root. You need the
installed EDA tools of the build machine (Yosys with read_slang, OpenROAD and ORFS in
``$FLOW_HOME``, OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in
``$PDK_ROOT``, Python 3, and the sign-off command ``signoff``. That command is the
project's sign-off, and only its ``SIGNOFF PASS`` counts as signed off.

``build/`` holds every result. Point it at a scratch folder before the first run, for
example with ``ln -s /scratch/marapi build``.

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - what it does
   * - ``make ci``
     - The test command, which ``.ci/run`` runs on every landing. It checks the case
       files against the model, then runs lock, design, bench, coverage and mutants at
       both levels, the two-lane setting, the four-state simulation, the partition through
       placement with its checks and the floorplan check, the scan shift through the placed
       partition's chains, the latch-up check's failing case, the ECO copy's design and
       bench checks (``make eco-bench``), and ``signoff run --early`` at both levels. It
       takes 20 minutes on 4 cores of a loaded machine.
   * - ``make -j4 signoff``
     - Release 1.0 from a clean checkout, described below.
   * - ``make signoff-lanes2``
     - The build and sign-off of the two-lane derivative (release 1.1) from a clean
       checkout, apart from ``make signoff``: 4 h 6 min with ``-j3 JOBS=8
       FLOW_THREADS=8`` (runs/24).
   * - ``make function``
     - Lock, design, bench, coverage, mutants and the planted faults at both levels.
   * - ``make lanes2``
     - A bench run of the two-lane setting.
   * - ``make lanes2-cases``
     - Copies the dark_level case files of the locked bench patch from the ECO's patched
       copy to ``tests/cases``, where the derivative's function checks and sign-off read
       them from the root. Git ignores them. ``make lanes2-function``, ``make lanes2-ci``
       and the sign-off steps of ``make signoff-lanes2`` make it first.
   * - ``make lanes2-views``, ``make lanes2-pictures``
     - The derivative's hand-off views (``build/views/lanes2``) and layout pictures.
   * - ``make fourstate``, ``make scan-shift``, ``make latchup-case``
     - Own checks with their failing cases (the last is the tiled latch-up check's).
   * - ``make partition-balance-trial``
     - The clock balancing trial of runs/08, in flow variants of its own. It is not part
       of the build.
   * - ``make interface-balance-trial``
     - The balancing ECO of runs/09 on copies of both routed levels
       (``BALANCE_TRIAL_DIR``, default ``build/balance_trial``), ending with the interface
       skew. It is not part of the build and takes hours.
   * - ``make cases``
     - Regenerates ``tests/cases/`` from the reference model.
   * - ``make eco-source``, ``make eco-function``, ``make eco-bench``
     - The dark-level ECO's copy of the repository with ``eco/*.patch`` applied in
       ``build/eco/src`` and late_stall taken out of its run lists, and its function or
       bench checks at both levels.
   * - ``make clock-entry-trial``
     - The clock-entry attempt of runs/14 (``CLOCK_ENTRY=1``) to global routing, with the
       interface skew. It is not part of the build.
   * - ``scripts/clock_entry.sh``, ``scripts/worst_paths.py LEVEL``
     - One partition's clock entry timed alone, through its view and flat, and the worst
       endpoints of a sign-off run (runs/13).
   * - ``scripts/reset_pulse.tcl``, ``scripts/reset_pulse.py OUT PORT...``
     - The pulse shrink and slowest slew from a reset port to every reset pin of a routed
       database, at the slow corner. Run the Tcl in ``openroad`` with ``PLATFORM_DIR``,
       ``PULSE_ODB``, ``PULSE_SPEF``, ``PULSE_SDC``, ``PULSE_PORTS``, ``PULSE_OUT`` and, at the
       top, ``PULSE_LIB`` (the partition's slow view) set, then the Python on ``PULSE_OUT``
       (runs/25).
   * - ``make partition-place``, ``make partition-eco``, ``make top-eco``
     - Flow stages and the closure ECOs. Each top has a last closure round in its settings
       folder (``eco_last.tcl``). Release 1.0.1's top balances its interface clocks ahead of
       it (``eco_balance.tcl``, twice), on the partition's port latency table, which
       ``flow/marapi_tdi/port_latency.tcl`` writes in ``build/tdi_partition/port_latency``.
   * - ``make views``
     - The hand-off views of the frozen design in ``build/views/frozen``, with a manifest
       (runs/12). Their use is given in the Integration Notes.
   * - ``make eco-views``
     - The same views of the dark-level ECO in ``build/views/eco``, from the ECO's results
       given as variables, with its scripts and patches.
   * - ``make partition-dark-eco``
     - The dark-level ECO on a copy of the frozen partition in ``build/eco/``. It makes
       the change, a repair round and a sizing round on the extraction, writes its report
       and ``runs/eco_dark_level_instances.txt``, and checks that the [frozen] exception
       list is as ``scripts/eco_frozen_except.py`` writes it. It takes about 70 minutes on
       8 threads (runs/18).
   * - ``make partition-dark-views``, ``make top-dark-eco``
     - The ECO'd partition's timing views and abstract, and the frozen top built again
       from its DEF on the ECO'd partition's abstract alone (``eco/dark_top_rebase.tcl``).
       The top is timed with its views (``eco/dark_top.tcl``, which stops on a setup or
       hold miss and sizes the top's drivers of slew and capacitance misses in two rounds)
       and streamed with the ECO'd partition's GDS.
   * - ``make eco-designs``
     - Checks that ``designs/*_eco.json`` are as ``scripts/eco_designs.py`` writes them
       from the patched copy, and that the check fails on a description with a run left
       out (part of ``make eco-bench``).
   * - ``make pictures``, ``make cell-count``
     - Layout pictures of both final databases in ``build/pictures/``, and their cells
       counted by kind (runs/11).

Sign-off of release 1.0
-----------------------

``make -j4 signoff`` builds every level from a clean checkout to GDS with both closure
ECOs, runs ``signoff run`` at both levels, writes the hand-off views and runs every own
check, the tiled latch-up check at both levels among them. It also builds the dark-level
ECO. That covers its partition, its sign-off, the top with it and that top's sign-off,
their views, flat timing and interface skew. The ECO's sign-off runs from the patched
copy's root, ``build/eco/src``, where the bench finds the patched case files.

Each step is a target of its own (``step-NAME``), with its log and status in
``build/signoff/steps``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - status
     - meaning
   * - ``pass``
     - The step passed.
   * - ``open``
     - Its sign-off ended in ``SIGNOFF OPEN``, and only pending rows failed.
   * - ``fail``
     - The step failed.

A step runs only when the steps it reads passed or are open. The target lists every step's
outcome, fails if any step failed, and says that the design is not signed off if any step
is open. A step that passed or is open at the same clean commit is kept when
``make signoff`` starts again, so a run that a stop ended goes on from its unfinished
steps. To run every step again, remove ``build/signoff/steps``.

``make -j3 signoff FLOW_THREADS=6 JOBS=6`` took 5 h 59 min from a clean clone (runs/19).
Each top's DRC with the kit's extra decks takes about three hours.

Pictures
========

``make pictures`` draws the layout pictures with ``scripts/picture_shapes.tcl`` and
``flow/common/picture.py`` from the final databases of both levels. SRAMs and partitions
are outlined and named, cells are coloured by kind, clock nets are red (inside the
partitions only the tree's trunk), and the supply grid is left out. ``runs/marapi_tdi.png``
shows the routed top and ``runs/tdi_partition.png`` the partition.

Folders
=======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``, ``model/``, ``tests/cases/``
     - the testbenches, the reference model and the generated case files
   * - ``constraints/``
     - one SDC per level for the func and shift modes
   * - ``flow/``
     - the flow's Tcl library, per-level settings and the top's pin order
   * - ``signoff/``
     - the sign-off configurations, where ``*.limits.toml`` are the specification's limits
   * - ``scripts/``
     - the project's own checks and the clock balancing trials
   * - ``doc/``
     - the specification, the interface specification, the design review, verification,
       integration notes, release notes and this guide
   * - ``runs/``
     - the table of runs and a record of each run that decided something
