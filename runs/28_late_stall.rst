late_stall, the testbench's twelfth run, and the planted merger fault
=====================================================================

The fault
---------

``rtl/output_merger.sv`` line 43 with ``pair != 7'd127`` in place of ``pair == 7'd127``
passed every run of the testbench. The merger then flags beats 384 to 510 of an output
line as its last beat and beat 511 not, so the slot's busy bit clears while partition 3's
quarter of the line is still leaving. Commit e8d3330 adds the run that catches it,
late_stall, and plants the fault in the three-lane top's sign-off configuration
(``tests/cases/last_pair_bad.patch``, which must fail the bench item). No RTL changes.

Benches built by hand
---------------------

The released RTL and a copy with the fault were built with Verilator 5.046 outside the
repository, as the sign-off command builds the bench (``--binary --timing``, the kit's SRAM
and cell models), at three lanes and with ``TDI_LANES2``, each with the RTL assertions on
and with ``--no-assert``, and run with ``+period_ns=8.474``:

.. code-block:: text

   released RTL, 3 and 2 lanes      late_stall BENCH PASS
   fault, 3 and 2 lanes, both       the eleven other runs BENCH PASS
   fault, 3 lanes, assertions on    late_stall: accumulator.sv:533 assertion failed (u_partition_3)
   fault, 3 lanes, --no-assert      late_stall: BENCH FAIL, 8 errors
     [cycle 5391] sts_overflow is not 1 within 20 cycles            (start of line 9 at 5370)
     [cycle 8257] output line 2 beat 463: columns 926, 927 expected 5463, 5658, got 5526, 8123
     [cycle 8305] output line 2: 49 of 512 beats differ from the model
     [cycle 13322] output line 19 beat 0: columns 0, 1 expected 2964, 886, got 8076, 4212
     output lines 2, 10, 19 and 20 did not leave; output line still incomplete at the end
   fault, 2 lanes, --no-assert      late_stall: BENCH FAIL, 8 errors, the same kinds
     (output line 2 from beat 460, 52 of 512 beats)

The stall starts at cycle 4041, and output line 2's last beat left at cycle 5832 (5835 at
two lanes), 63 beats after the stall's end, so the stall began near beat 448 of the line.

Function checks
---------------

``make function JOBS=8`` on the files of e8d3330 (lock, design, bench, coverage, mutants
and faults at both released levels), beside the two-lane top's run below:

.. code-block:: text

   tdi_partition  bench 15 of 15 (12 runs), coverage 98.7% lines, 96.2% branches,
                  mutants 28 of 30 and 17 of 20 (survivors 17, 23; 90, 104, 108),
                  faults N/A (none listed), 113 s of mutants
   marapi_tdi     bench 16 of 16 (12 runs), coverage 99.1% lines, 97.1% branches,
                  mutants 28 of 30 and 15 of 20 (survivors 19, 23; 96, 99, 103, 104, 107),
                  faults 1 of 1: last_pair_bad caught by bench:run/test=late_stall
                  (accumulator.sv:533 assertion)
   the whole target 8 min 14 s; rtl_simulation_s 2.20 and 2.17 s for the twelve runs

The survivors are those that marapi-tdi Verification answers. ``signoff run
signoff/marapi_tdi.toml --only faults -j 8`` alone took 33 s.

Derived levels
--------------

``make eco-source`` now takes late_stall out of the copy's two run lists after the
patches, which keeps them at twelve with dark_level; ``scripts/eco_designs.py --check`` and
``--lanes2 --check`` pass, and a second ``--set-aside`` on the same copy fails, as it must,
since the run is no longer there. With the extra bench of ``signoff/marapi_tdi_lanes2.toml``
changed to another run, ``--lanes2 --check`` fails on it.

Each derived level's run below used the copy as ``make eco-source`` writes it at e8d3330;
the ECO's configurations ran from ``build/eco/src``, the derivative's from the root after
``make lanes2-cases``. The extra bench ran late_stall in coverage and in the mutants'
clean runs, and it passed there at each of the four levels.

.. code-block:: text

   make eco-function JOBS=6 (the copy's own configurations of the released levels, which
   do not run late_stall)
     tdi_partition  mutants 29 of 30 and 17 of 20 (survivors 17; 90, 104, 108)
     marapi_tdi     mutants 28 of 30 and 14 of 20 (survivors 19, 23; 96, 99, 103, 104,
                    107, 112)
   signoff run signoff/NAME.toml --only design,bench,coverage,mutants -j 6 (4 for the
   two-lane top), each passed:
     tdi_partition_eco     coverage 98.8% and 96.3%, mutants 29 of 30 and 17 of 20
                           (survivors 17; 90, 104, 108)
     marapi_tdi_eco        coverage 99.1% and 97.2%, mutants 28 of 30 and 14 of 20
                           (survivors 19, 23; 96, 99, 103, 104, 107, 112)
     tdi_partition_lanes2  coverage 98.0% and 94.5%, mutants 29 of 30 and 18 of 20
                           (survivors 17; 100, 104)
     marapi_tdi_lanes2     coverage 98.6% and 96.0%, mutants 29 of 30 and 17 of 20
                           (survivors 19; 106, 109, 113)

The survivors are those of the earlier records of these levels (the Release Notes). One
earlier try of the two-lane partition is void: ``make eco-source`` wrote the copy again
while it ran, its design, bench and coverage items stopped on missing files, and its
mutant item left mutant 21 (``tap_fetch.sv:353``, ``group_step`` never reset) a survivor,
which the run above sets aside, as the same command does in a clean clone of 63c315a.

Release check
-------------

``scripts/release_unchanged.sh`` against its earlier reference, 208abfa, on the files of
e8d3330: RELEASE UNCHANGED FAIL. Its command lists differ only in the copy rule's new
step (eco-source and the three targets whose commands print it), 15 of the 16 stage
hashes are identical (the 16th, the ECO source hash, takes in every tracked file), and
the files that the release reads and that differ are the run lists, the configurations,
the case generator, the fault patch and ``scripts/eco_designs.py``. The script's reference
is now e8d3330, and ``make release-unchanged`` passes against it, with its bad case
failing on the partition's stage hashes as it must.

CI
--

``.ci/run`` on a clean clone of 01bbc79 (CI_JOBS=8, empty ``HOME``) exited 0 in 20 min 34 s.
The same command on a clean clone of 63c315a, the commit before late_stall, on the same
machine took 20 min 13 s (mutants 101 s and 330 s there, 99 s and 309 s here; the faults
item took 14 s), so the run and the fault add about 20 s. Both are slower than the 676 s
of runs/27, which ran on an earlier machine.
