Release 1.0 run of both revisions
=================================

Release 1.0 of both revisions comes from one clone of commit bd6fae6 with an empty build folder
(``/var/cache`` on the build machine, linked as ``build``), in the project's parent folder so
that the lock check finds the locked limits. It ran::

   make -j 3 release SIGNOFF_JOBS=6 RELEASE_JOBS=6

That one command rebuilt the slice, the base top and the ECO revision to GDS, ran the sign-off
command with ``--record`` on ``mee_slice``, ``mee`` and ``mee_eco``, the project's own checks on
every layout, the ECO's testbench on the base RTL, the hand-off views of both revisions and the
unit pictures, and then ``signoff run --release`` on each of the three. Nothing was moved or
started by hand. The slice's and the base top's layouts equal those of the earlier release run
byte for byte (the same ``6_final.def``), and the ECO's layout equals the one of record "ECO
revision: size and mutants closed".

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - sign-off with ``--record``
     - ``signoff run --release``
   * - ``mee_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``mee``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``mee_eco``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mee_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mee_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mee: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mee_eco: 31 passed; not applicable: antenna, rebuilt, faults

The whole command took 4.3 hours (15,361 s). From the log as it was read during the run, the
layouts took about 11 minutes, the slice's sign-off about 20, the top's and the ECO's sign-off
side by side about 80 and 110, and their release runs about 70 and 110, with the project's
checks, the hand-off views and the slice's release run beside them. Each release run's record check held its figures within the
bounds of the sign-off run's figures in ``runs/signoff.csv``.

Figures
-------

.. list-table:: Sign-off figures of this run (setup at SS, hold at the worst corner)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``mee_slice``
     - ``mee``
     - ``mee_eco``
   * - setup slack
     - +19.8 ps (at the ``rq_*`` inputs, on the measured port budgets)
     - +66.7 ps
     - +26.7 ps
   * - hold slack
     - +9.2 ps
     - +12.7 ps
     - +12.7 ps
   * - power on the workload
     - 44.3 mW
     - 205.8 mW
     - 205.8 mW
   * - static IR drop, VDD and VSS
     - 0.85%, 0.81%
     - 1.36%, 1.53%
     - 1.36%, 1.53%
   * - synthesized and placed cells
     - 39,946 and 47,601
     - 21,607 and 36,341
     - 21,842 and 36,618
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - DRC beyond a stock block, router markers
     - 0, 0
     - 0, 0
     - 0, 0

The ECO's frozen check and its goal, from its sign-off:

.. code-block:: text

   frozen clock_tree: 0 changes (4 new registers excepted)
   frozen placement: 0 changes (18 removed gates excepted)
   frozen pins, pin_order, outline: 0 changes
   goals eco_cells_added_or_moved: 295 (at most 300)
   cells added 295, removed 18, resized 0, moved 0; nets rerouted 723

The ECO's worst setup path is a base path, ``u_request.u_aw_input.out_data[5]`` to
``u_tag_alloc.allocated[56]`` (+26.7 ps), whose register's net now also feeds a compare of the
bypass. Hold is the base's (+12.7 ps at FF). The mutant draw of the ECO revision is the base's
but for one mutant in the bypass (the update compare with the AW candidate, a tensor bit stuck
at 1), which the passes run's neighbour-tensor trials now catch. Both tops leave the same four
of thirty alive (a keystream wait count, a bit of the hash's multiplier, a hash entry word and
a constant of the tag allocator's wait limit) and the same four control mutants.

The project's own checks
------------------------

.. code-block:: text

   PASS: mee_slice 6_final: 47601 cells, RVT 31547, LVT 10913, SLVT 5141 (10.8%, limit 35%)
   PASS: mee 6_final: 36341 cells, RVT 32348, LVT 2396, SLVT 1597 (4.4%, limit 35%)
   PASS: mee 6_final: 36618 cells, RVT 32601, LVT 2409, SLVT 1608 (4.4%, limit 35%)                              (ECO)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 14.7 ps (TNS 0.0 ps), hold 25.7 ps (TNS 0.0 ps)   (base and ECO)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 254.0 ps (TNS 0.0 ps), hold 9.9 ps (TNS 0.0 ps)  (base and ECO)
   PASS: slice port budgets, top within 6 port groups of signoff/mee_slice.toml in mode func, corner SS           (base and ECO)
   xcheck: 6 control outputs over 600 cycles, 0 unknown samples                                                     (slice)
   xcheck: 17 control outputs over 600 cycles, 0 unknown samples                                                    (base and ECO)
   scan shift: 32 chains of 342 to 343 flops shifted 407 cycles                                                     (slice)
   scan shift: 152 chains of 135 to 343 flops shifted 407 cycles                                                    (base and ECO)
   58 passed, 0 failed                                                                                              (ECO floorplan)
   eco-bench-on-base: the run without the fence fails on the base RTL as it should
   eco_frozen: signoff/mee_eco.toml lists the 4 new registers and 18 removed gates

Flat timing passed in both modes at SS and FF on both revisions, and the slice's port budgets
held in each (the ECO's top spends 646 ps on ``rq_tensor[8]`` against 730 ps). The clock reports
passed in both modes at SS and FF on all three layouts, and the floorplan checks on the slice's
and the base top's scan and placed DEFs (41, 48, 51 and 59 items). The hand-off views of both
revisions were built and read back (``PASS: GDS read back``, ``PASS: netlist, parasitics and
func constraints read back``, the same for shift, ``PASS: LEF and Liberty views read back, pins
match the netlist's ports``).

Picture
-------

The ECO revision's routed top from this run, every cell coloured by its unit
(``scripts/unit_picture.py``). The bypass's gates stand with the tensor table's cells (TT0, TT1)
at the west edge of the north strip, and its compares and four registers beside the request
unit's registers in the middle. The slice's and the base top's pictures are those of record
"Release 1.0 run", from the same layouts.

.. image:: 2026-12-26-release-both-mee_eco-units.png
   :width: 700

What went unchecked
-------------------

- The SRAM views are typical only, so every path, power and drop figure that touches a macro is
  an estimate, and the top's drop rests on the assumed bump map of the integration notes.
- The neighbour-tensor trials see the drawn mutant of the bypass's compares, but not every bit
  of every compare (record "ECO revision: size and mutants closed").
- CI passed in a clean clone of defd851 (this tree plus records) with an empty HOME, in 28.5
  minutes beside the ECO's release run, over its 20-minute aim. The idle time was not measured.
