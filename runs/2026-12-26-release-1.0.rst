Release 1.0 run
===============

Release 1.0 of both revisions comes from one clone of the repository with an empty build folder
(``/var/cache`` on the build machine, linked as ``build``). Every layout of the slice, the base top
and the ECO revision was built in it from commit af84686, and every sign-off run, release run,
check and hand-off view below ran on those layouts.

How the run went
----------------

#. A first clone of a0a51d0 stopped at once at the slice's sign-off, because the sign-off command
   runs the release bars against the recorded figures and will not record in the same run:
   ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
   own``. Commit af84686 split the targets: ``make signoff`` records each level's figures, and
   ``make release`` then runs ``signoff run --release`` on each.
#. A new clone of af84686 with an empty build folder ran ``make -j 3 release``. It rebuilt the
   slice, the base top and the ECO revision to GDS (the base layouts equal those of the earlier
   sign-off runs byte for byte), and the slice's sign-off passed. The project's floorplan check
   of the ECO's layout then failed on ``macro:eco_region_present``, because the ECO stage takes
   the region's blockage off, and make stopped before the top's and the ECO's runs.
#. Commit 395edf8 changed only that check (it now counts the ECO's gates in the region) and the
   rule that runs it. The clone moved to it, which changes no input of any layout stage, so no
   layout was built again (the content stamps were unchanged), and the top's and the ECO's
   sign-off ran with ``make -o signoff-slice signoff-top signoff-eco``, beside the project's own
   checks and the hand-off views.
#. Flat timing of the ECO revision failed the slice's general input budget (record "Slice port
   budgets from flat timing"). Commit d502a39 raised that budget to 0.73 ns. The clone moved to
   it, and the slice's release run, the flat timing of both revisions and the release runs of
   the top and the ECO ran there, on the same layouts. The slice's recorded sign-off stands
   from the first budget; its release run, a whole run with the release bars, is the one on the
   final budget.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - sign-off with ``--record``
     - ``signoff run --release``
   * - ``mee_slice``
     - SIGNOFF PASS, 27 passed (lock not applicable in the first clone's folder), 15 figures
       recorded
     - SIGNOFF PASS, 29 passed, on the final port budgets
   * - ``mee``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, the record check within 2% of the recorded figures
   * - ``mee_eco``
     - SIGNOFF FAIL: 28 passed; mutants failed (25 of 30, bar 26); goals open (354 cells added, at most 300)
     - not ended when this record was written; it cannot pass, since a release allows no open item

.. code-block:: text

   SIGNOFF PASS mee_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mee_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mee: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mee_eco (not signed off): 28 passed; failed: mutants; open: goals; not applicable: antenna, rebuilt, faults, record

The first slice run stood in a clone outside the project's parent folder, where the locked
limits are not found, so its lock check had nothing to compare; the release run of the slice
and both runs of the top and the ECO ran in the moved clone, where the lock check passed.

Figures
-------

.. list-table:: Sign-off figures (setup at SS, hold at the worst corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``mee_slice``
     - ``mee``
     - ``mee_eco``
     - previous runs
   * - setup slack
     - +21.2 ps (+19.8 ps at release, measured budgets)
     - +66.7 ps
     - +31.2 ps
     - slice +21.2, top +66.7
   * - hold slack
     - +9.2 ps
     - +12.7 ps
     - +12.7 ps
     - slice +9.2, top +12.7
   * - power on the workload
     - 44.3 mW
     - 205.8 mW
     - 205.8 mW
     - 39.3 mW, 185.9 mW
   * - static IR drop, VDD and VSS
     - 0.85%, 0.81%
     - 1.36%, 1.53%
     - 1.36%, 1.53%
     - 0.85/0.81%, 1.21/1.36%
   * - placed cells
     - 47,601
     - 36,341
     - 36,675 (354 added, 20 removed)
     - 47,601, 36,341
   * - coverage, lines and branches
     - 100%, 100% (own bench)
     - 100%, 99.7%
     - 100%, 99.7%
     - slice 100/100 through the top's bench
   * - mutants, all and control
     - 30 of 30, 20 of 20 (own bench)
     - 26 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - slice 25 of 30 by its design bench alone
   * - DRC beyond a stock block, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The slice's power and drop rose because its design bench is now its own testbench, whose
workload run is three streams of one slot, and the top's power holds the four slices' new
figure. The slice's setup slack under the release run's budgets is that of its ``rq_*`` inputs
at 0.73 ns; inside the slice it stays +21.2 ps.

The project's own checks
------------------------

.. code-block:: text

   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 14.7 ps (TNS 0.0 ps), hold 25.7 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 254.0 ps (TNS 0.0 ps), hold 9.9 ps (TNS 0.0 ps)
   PASS: slice port budgets, top within 6 port groups of signoff/mee_slice.toml in mode func, corner SS
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 10.8 ps (TNS 0.0 ps), hold 25.7 ps (TNS 0.0 ps)   (ECO)
   PASS: slice port budgets, top within 6 port groups of signoff/mee_slice.toml in mode func, corner SS           (ECO)
   PASS: mee_slice 6_final: 47601 cells, RVT 31547, LVT 10913, SLVT 5141 (10.8%, limit 35%)
   PASS: mee 6_final: 36341 cells, RVT 32348, LVT 2396, SLVT 1597 (4.4%, limit 35%)
   PASS: mee 6_final: 36675 cells, RVT 32646, LVT 2407, SLVT 1622 (4.4%, limit 35%)                              (ECO)
   xcheck: 17 control outputs over 600 cycles, 0 unknown samples                                                    (base and ECO)
   scan shift: 32 chains of 342 to 343 flops shifted 407 cycles                                                     (slice)
   scan shift: 152 chains of 135 to 343 flops shifted 407 cycles                                                    (base and ECO)
   58 passed, 0 failed                                                                                              (ECO floorplan)
   PASS macro:eco_region_used: 211 of 294 ECO gates in the region kept for them
   eco-bench-on-base: the run without the fence fails on the base RTL as it should
   eco_frozen: signoff/mee_eco.toml lists the 4 new registers and 20 removed gates

The clock reports pass in both modes at SS and FF on all three layouts, and the floorplan checks
pass on the slice's and the base top's scan and placed DEFs (48, 41, 51 and 59 items). Flat
timing of the ECO first failed the slice's general input budget (697.1 ps at
``u_slice0/rq_tensor[8]`` against 680 ps); it passed again after d502a39 (record "Slice port
budgets from flat timing"). The flat runs above are those on the final budgets. The base RTL
under the ECO's testbench failed only its run without the fence, on the reads 6 to 3 cycles
before the last B and on a read two cycles after a read-pass open, as the rule of each revision
says.

Hand-off views
--------------

``make handoff`` built the views of both revisions in the same build folder, and each read-back
check passed (``PASS: GDS read back``, ``PASS: netlist, parasitics and func constraints read
back``, ``PASS: netlist, parasitics and shift constraints read back``, ``PASS: LEF and Liberty
views read back, pins match the netlist's ports``). The integration notes list the views.

Pictures
--------

Generated by ``scripts/unit_picture.py`` (``make pictures``) from the routed DEFs of this run.

.. image:: 2026-12-26-release-mee-units.png
   :width: 700

.. image:: 2026-12-26-release-mee_slice-units.png
   :width: 500

The slice: the three round lanes and the round-key logic in the south-west beside the six
round-key macros (K0a to K2b), the keystream buffer's macros in the northern corners with its
logic under them, the hash unit in the middle and east, the mask store in the east and the
request entries in the north-west.

.. image:: 2026-12-26-release-mee_eco-units.png
   :width: 700

The ECO revision: the bypass's gates in the ECO region beside the tensor table (211 of its 294
gates), its compares and registers beside the request and integrity units' registers.

CI
--

Two clean clones with an empty HOME ran ``.ci/run`` beside this run, on the same machine, and
passed. Each CI target prints when it starts and ends:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - CI target
     - clone of 22756d3
     - clone of 9d7cb92
   * - ``ci-signoff-top`` (lock, design, bench, coverage, mutants of ``mee``)
     - 26:44
     - 27:41
   * - ``ci-signoff-eco`` (lock, design, bench of ``mee_eco``)
     - 21:21
     - 20:35
   * - ``ci-signoff-slice`` (the same of ``mee_slice``, on its own bench)
     - 16:04
     - 15:13
   * - ``ci-flow`` (model test, vectors, slice placement, equivalence, early sign-off, floorplan)
     - 5:30
     - 4:14
   * - whole CI
     - 26:48
     - 27:44

The slice's checks no longer compile the top-level bench, and the top's check took eight cores.
The top's mutants (26.7 minutes in the first clone) set the time, which stays over the 20-minute
aim; the row in ``signoff/pending`` gives the figure. Neither clone had the machine to itself, so
the idle time was not measured.

What went unchecked
-------------------

- The SRAM views are typical only, so every path, power and drop figure that touches a macro is
  an estimate, and the top's drop rests on the assumed bump map of the integration notes.
- The slice's first recorded run ran where the locked limits could not be found; its release
  run, on the same layout and with the final budgets, checked them.

