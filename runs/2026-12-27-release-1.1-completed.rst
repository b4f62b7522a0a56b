Release 1.1: the metal-only bypass closed in the base
=====================================================

Release 1.1 (record "Release 1.1: spare cells and the metal-only ECO") left three things open:
the metal-only revision missed setup by 32.1 ps on one path, the top's and the ECO's release runs
had not run, and CI had grown to 32.1 minutes. This record covers the fix of the metal-only
revision in the base, its own sign-off, the placement of the cluster flops on free-running leaves,
the bench change that cut CI, and the release build. The RTL is unchanged, the patches in
``eco/`` keep their function, and release 1.0 stays buildable from its own commit.

Outcome: the metal-only revision closed and ships as ``mee_eco``, and one clean build of commit
e895475 gave SIGNOFF PASS and a passing release run for ``mee_slice``, ``mee`` and ``mee_eco``
(with two parts made by hand in the same build, as "The release build" says). CI takes 15.2
minutes.

The layouts of the first sections are the development build of commit 6f297fe (flow at
``THREADS=4``), in which ``mee_slice``, ``mee`` and the metal-only revision were first signed off;
the release build repeated them cell for cell.

The metal-only revision: cause and fix in the base
--------------------------------------------------

In release 1.1 every miss of the metal-only stage was one path into
``u_tensor_table.entry_version_max``, whose D logic the patch makes an AND of the 48 bypassed
version bits. The selects that feed that AND must stand at the tensor table's read data, in the
bank's region part, while the base's placement put the register 135 um east of the region's
middle, pulled by its Q paths into the request unit and the slices. Spares beside the far
register would only have split the run into several buffered nets, and the three earlier
attempts had each changed only the ECO stage.

The placement stage now keeps the registers whose D logic the change alters beside the region.
After global placement, each of the 51 registers that the change rewires (``entry[1]``,
``entry[63:16]``, ``entry_open``, ``entry_version_max``) that stands farther than 40 um from the
region's middle is moved to free room at the region's east edge and fixed there, and global
placement is run again around it (``bypass_keep_distance`` in ``flow/settings/mee.tcl``):

.. code-block:: text

   # register x_before y_before distance_before x y distance (um, from the region's middle)
   u_tensor_table.entry\[1\]$_DFF_P_ 183.61 176.55 154.9 38.04 166.46 9.0
   u_tensor_table.entry_open$_DFF_P_ 194.28 177.50 165.6 38.04 166.72 9.0
   u_tensor_table.entry_version_max$_DFF_P_ 195.47 177.51 166.8 38.04 167.00 9.0

Their Q paths are then placed, buffered and repaired in the base's own timing. In the first
layout of this session the worst of them (``entry[1]`` to ``u_slice3/rq_valid``) read -15.5 ps
at placement in an estimate with the layout constraints, and the routed base closes them
(sign-off below). The floorplan and scan
check holds all 51 registers within 40 um of the region's middle on placed and routed layouts
(``macro:eco_region_registers``), and fails on release 1.1's top:

.. code-block:: text

   this build:   PASS macro:eco_region_registers: 51 registers that the change feeds, 0 farther than 40 um from the region's middle, farthest 28.1 um
   release 1.1:  FAIL macro:eco_region_registers: 51 registers that the change feeds, 3 farther than 40 um from the region's middle, farthest 136.3 um u_tensor_table.entry[1]$_DFF_P_ at 133.0 um

Two more changes serve the same path:

- Gate taps. The change also loads weak base gates: on the worst remaining path a NOR2x1 of the
  table's write data (driven from ``u_tensor_table.init_busy``) fed the bypass's AO332 23 um
  away with 166 ps of slew, and no spare buffer stood within 15 um of it. A new bank part,
  ``spare_bypass_gatetap_<n>`` (BUFx2, LVT, four to a tie), puts one buffer beside each weak
  logic gate (drive x1 or below) whose net the region part reads from 20 um or more: 44 in this
  layout. The floorplan check counts the part (``spares:bank_gate_taps``). The metal-only stage
  hands the change's loads of such a gate to a buffer beside it when they stand 20 um or more
  away and number eight or fewer (selects are left to the slew repair): 57 gates here, 24 more
  found no free buffer within reach.
- Spares by cost over all patterns. The stage took any spare of the first pattern (the bank's
  own part) before any other; it now takes the cheapest over all patterns, each later pattern
  costing 10 um of distance more, so a nearer spare of another part or a cluster can win.

The general clusters kept their count and mix, and the bank its other parts.

Metal-only stage on the layouts of this session
-----------------------------------------------

Each line is one ``make eco-metal`` on the routed base as it stood; the stage's own extraction
at SS, with the layout constraints.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - base and stage
     - routed setup (ps)
     - routed hold (ps)
     - gate taps
   * - release 1.1 base (commit 1f56e2c), for reference
     - -32.1
     - +10.9
     - -
   * - registers kept beside the region, no gate taps
     - +13.5
     - +0.1
     - 0
   * - the same base, hold repaired on the extracted wires; a first version of the gate taps
       that tapped every weak gate and took the region's select buffers for it
     - +11.7, with 151 slew misses left
     - +11.2
     - 50
   * - the same, gate taps only where the change's loads stand 30 um or more away, eight at
       most, and never with the region's buffers
     - +11.3
     - +11.2
     - 6
   * - the same, gate taps at 20 um
     - +13.6
     - +11.2
     - 19
   * - gate-tap bank part added to the base
     - +7.5
     - +7.5
     - 71
   * - final base (scan outputs held to the slice's budget, below)
     - +9.2
     - +10.4
     - 57

The second line's hold of 0.1 ps is the base's own: the route stage repaired hold only below
zero, and now repairs it below half the 6 ps hold margin as well, since sign-off's extraction read
the slice's hold 2.4 ps worse than the flow's in release 1.1. The final stage ends at +9.2 ps,
under its 10 ps target, after seven rounds (the last finds no spare that helps); its worst path
is a scan output of ``u_slice0``, which the layout constraints time 160 ps tighter than
sign-off's modes do (below), and the change's own worst path has +10.9 ps:

.. code-block:: text

   eco: 57 weak base gates hand the change's loads to tap buffers
   eco: first route setup -84.5 ps, hold 10.4 ps, 151 slew misses
   eco: repair round 6, 1 changes, setup 9.2 ps, hold 10.4 ps, 0 slew misses
   eco: cells mapped 276, flops mapped 4, repair changes 32
   eco: distance from the wanted place, median 0.9 um, worst 23.3 um
   eco: nets rerouted 740, cells 1329023 (base 1329023)
   eco: routed setup 9.2 ps, hold 10.4 ps

The change's worst path now runs through the gate tap beside the write-data NOR2x1, whose slew
fell from 166 to 115 ps, and ends 9 um from the region instead of 135 um: the AND chain no longer
drives a long run and the wire buffers are gone from it. Of the gate taps' gain, about 10 ps
remains on that path, since the buffer's own delay takes the rest; the first 400 ps of the path
are the base's buffer tree from ``init_busy`` to the 96 write-data gates.

The GDS comparison of base and metal-only layout:

.. code-block:: text

   gds_layers: 13 of 48 layers differ; 0 cell placements only in build/mee/6_final.gds, 0 only in build/mee_eco_metal/6_final.gds
   gds_layers: PASS, no cell layer differs

Scan outputs held to the slice's budget
---------------------------------------

The re-laid base first failed one of the project's own checks: flat timing's port check read the
top's share of ``u_slice2/scan_out[8]`` at 564.4 ps against the slice's output budget of 560 ps,
in both modes at SS (555.8 ps in release 1.1). Most of the top's scan outputs are driven straight
by a slice's scan output through two BUFx2 on long wires, and the top's own constraints give
those ports the tester's 400 ps, which left the paths about 170 ps of slack, so that nothing
repaired them. The top's layout constraints now time the scan outputs against the slice's 560 ps
(``constraints/mee_layout.sdc``, "SCAN OUTPUTS"); sign-off's modes keep 400 ps. The worst share
fell to 505.1 ps (``u_slice0/scan_out[30]``), and the flat check passes in both modes at SS and
FF.

Sign-off in the development build
---------------------------------

In the development build of commit 6f297fe, ``signoff run --record`` of ``mee_slice`` (eight
jobs), then of ``mee`` (six jobs) and of the metal-only revision under its own configuration
``signoff/mee_eco_metal.toml`` (seven jobs) side by side:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - level
     - time
     - result
   * - ``mee_slice``
     - 29 min
     - SIGNOFF PASS, 28 passed. Setup +26.3 ps, hold +9.0 ps, power 44.33 mW, IR drop 0.85%
       (VDD) and 0.81% (VSS), mutants 30 of 30 and 20 of 20, lines and branches 100%
   * - ``mee``
     - 60 min
     - SIGNOFF PASS, 29 passed. Setup +18.5 ps at SS (``noc_arlen[3]`` into
       ``u_request.u_ar_input``), hold +12.1 ps at FF, power 205.76 mW, IR drop 1.36% (VDD) and
       1.53% (VSS), mutants 27 of 30 and 16 of 20, lines 100% and branches 99.66%, bench 4.39
       cycles a line, clocks: port skew 13.9 ps at SS, no clock pin over the slew limit
   * - ``mee_eco_metal``
     - 61 min
     - SIGNOFF PASS, 30 passed. Setup +17.8 ps at SS (``u_tensor_table.init_busy`` to
       ``entry_version_max``, the change's path), hold +12.1 ps at FF, power 205.79 mW, IR drop
       1.36% and 1.53%, mutants 27 of 30 and 16 of 20, gate-level simulation 24 of 24 (every run
       from four start states), DRC (258 rules) and LVS passed, antenna not applicable (the kit
       has no antenna rules); frozen with ``clock_tree``, ``base_layers``, ``pins``,
       ``pin_order`` and ``outline``: 0 changes, 0 cells added, removed, resized or moved, 772
       nets rerouted as sign-off counts them (740 by the stage's count; goal at most 300 cells
       added or moved)

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 1926 s
   PASS  power        4 of 4 items passed, 2124 s
   PASS  ir           2 of 2 items passed, 3147 s
   PASS  mutants      2 of 2 items passed, 3527 s
   figures: ... power_mw=205.79 period_ns=1 setup_slack_ns=0.017847 hold_slack_ns=0.012142 ... eco_cells_added_or_moved=0
   SIGNOFF PASS mee_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks passed on every layout of this build (``make backend-checks eco-checks
eco-metal-checks``, exit 0): the floorplan and scan check (slice 59 items, top 71, all-layer ECO
72, metal-only 72), flat timing of the base and both ECO revisions in both modes at SS and FF
(base: setup +24.6 ps and hold +23.0 ps at SS, hold +9.6 ps at FF; metal-only: setup +10.9 ps at
SS), the clock reports (top: skew 33.5 ps, worst clock slew 53.7 ps at SS, none over 60 ps), the
Vt share, the four-state check, the scan shift of every chain, the GDS layer comparison, and
``eco-bench-on-base``.

The metal-only revision therefore closed, and ships as the ECO revision of release 1.1 under the
name ``mee_eco``: its configuration became ``signoff/mee_eco.toml`` (commit e895475), with the
figures above recorded under that name, and the all-layer stage keeps
``signoff/mee_eco_all_layer.toml`` and ``make signoff-eco-all-layer`` as the fallback. On this base
the all-layer stage adds 285 cells (280 of the change, 5 for repair) and removes 14, within the
300 allowed, and its except list was generated again from this build
(``make eco-frozen-check`` passes); its sign-off figures stay those of the release 1.1 build of
1f56e2c (record "Release 1.1: spare cells and the metal-only ECO").

Spare flops on free-running leaves
----------------------------------

A cluster's flop now stands beside the nearest register on a free-running leaf within the
cluster's reach (40 um in a slice, 60 um at the top), and only where none stands within reach
beside the nearest register, gated or not. The placement writes ``reports/spare_flops.txt`` with
each cluster's flop, its register, the clock gate if any, and for a gated one the nearest spare
flop on a free-running leaf. All 40 cluster flops of the slice run free (farthest 29.5 um from
its cluster). At the top 30 of 44 run free and 14 stand behind seven gates, which the
integration notes list; for each of those the report names a free-running spare (another
cluster's SDFHx1 or one of the bank's five SDFHx4):

.. code-block:: text

   place: 44 cluster flops, 14 behind a clock gate, 35 spare flops on free-running leaves
   g8_0 spare_g8_0_12 u_read_path.u_mc_r.out_data\[102\]$_DFF_P_ 129.8 u_read_path.u_mc_r.u_main_gate.u_icg spare_g8_2_12 137.4

The clock reports pass at SS and FF in both modes on both levels, and sign-off's ``clocks``
check passes at the top (16 items).

CI time
-------

Where the time went, from the release 1.1 sign-off logs (build of 1f56e2c): every bench run of
the top takes 0.05 to 0.8 s of simulation (all twelve together under 5 s, and the slice's under
6 s), while the compile of the top bench took 14 minutes in the top's run and 27 in the ECO's, and
the mutants' build of the top 28 minutes. One C++ file of the compiled bench held 5.9 MB (8.7 MB
for the ECO's bench, with its two extra runs), almost all of it one function of 108,738 lines:
Verilator writes out every task and function again at each call, and all twelve tests were
called from one ``initial`` process, so that process carried every shared step of every test.
The bench, the coverage build, the mutants' build and gate-level simulation each compile it, and
in CI the top's job and the ECO's bench job both waited on it while the machine had cores to
spare.

Attempt 1 (commit 39bf54c): each test runs in an ``initial`` process of its own, started once the
checks common to every run are done, and the main process waits for it and then makes the
end-of-run checks; the slice bench the same way. Nothing else changed: every run, its plusargs
and its checks are the same, and the ECO's bench patch was regenerated for the new run section
with the same function. The compile of the top bench, as sign-off runs it, fell from 902 s to
179 s on this machine (largest generated file 6.0 to 1.4 MB), and all 12 runs of the top bench,
all 12 of the ECO's and all 12 of the slice's printed the same output as in release 1.1's
sign-off, line by line. Sign-off's figures that come from these runs stayed: throughput 4.39
cycles a line, 28 and 6 cycles of latency, mutants 27 of 30 and 16 of 20 at the top and 30 of 30
and 20 of 20 in the slice, coverage 100% of lines, power and drop as in the development runs
above.

A clean clone of commit e895475 with an empty HOME, on a machine that ran nothing else, passed
``.ci/run`` in 909 s (15.2 minutes) against the 20-minute aim:

.. code-block:: text

   ci-flow: end 08:05:21            (4:41)
   ci-signoff-eco: end 08:06:46     (6:06)
   ci-signoff-top: end 08:09:36     (8:56)
   ci-signoff-slice: end 08:15:44   (15:04)
   CI exit 0 after 909 s

The ``ci_time`` row left ``signoff/pending``. No second attempt was needed; the slice's job, now
the longest, runs its checks with three jobs while the other three jobs have ended, which is the
next cut if CI grows again.

The README's stale figure
-------------------------

The README's targets table gave the metal-only miss as -131.8 ps, an earlier attempt's figure,
while its text and the release 1.1 record gave -32.1 ps. The row now gives -32.1 ps with the run
it came from (commit 6d70bbf), and the README's figures below are each from the run that their row
names.

The release build
-----------------

Planned from the release 1.1 logs: there the slice's sign-off took 27 minutes, the top's 98 and
the ECO's 137 side by side, DRC was the last check of each (91 and 134 minutes) and the mutants
next (85 and 130), and the bench compiles took 14 to 28 minutes at the start of each. With the
bench cut, the development runs above took 29, 60 and 61 minutes. The critical chain is the
layouts (about 11 minutes), the slice's sign-off (its pass is an input of the top's and the
ECO's runs), the ECO's sign-off and the ECO's release run, about 3 hours in all, with the top's
runs and the slice's release run beside it.

A clone of commit e895475 with an empty build folder (``build`` a link to an empty folder under
``/var/cache``) ran, from 08:17:

::

   make -k -j 4 release THREADS=4 SIGNOFF_JOBS=6 RELEASE_JOBS=5

Every layout stage ran at four threads, as in the development build, and the layouts came out
the same: the same cell counts, slacks and stage figures at every stage, the same unit pictures
byte for byte, and sign-off's figures of the slice equal to the development run's to the last
digit. The ``--record`` runs of all three levels wrote ``runs/signoff.csv`` again with the values
that commit e895475 carries (the development runs' figures, the metal-only revision's renamed by
hand from ``mee_eco_metal`` to ``mee_eco`` in that commit), so the file did not change.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - run
     - result
   * - ``mee_slice``
     - ``--record`` 08:17 to 08:48 (six jobs, after the layouts); ``--release`` 08:48 to 09:25
       (five jobs)
     - SIGNOFF PASS, 28 passed; release SIGNOFF PASS, 29 passed (record check 17 of 17). The
       figures of the development run above, to the last digit
   * - ``mee``
     - ``--record`` 08:48 to 09:50 (six jobs); ``--release`` 09:51 to 10:57 (five jobs)
     - SIGNOFF PASS, 29 passed, the development run's figures to the last digit; release
       SIGNOFF PASS, 30 passed (record check 19 of 19)
   * - ``mee_eco``
     - ``--record`` from 08:48, ended by the kernel at 09:04 (below), again 09:25 to 10:35 (six
       jobs); ``--release`` 10:35 to 11:31 (eight jobs)
     - SIGNOFF PASS, 30 passed, the development run's figures to the last digit (setup +17.8 ps,
       hold +12.1 ps, power 205.79 mW, 0 cells added or moved); release SIGNOFF PASS, 31 passed

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mee_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=205.76 period_ns=1 setup_slack_ns=0.018528 hold_slack_ns=0.012142 timed_endpoints=31986 ...
   SIGNOFF PASS mee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mee: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=205.79 period_ns=1 setup_slack_ns=0.017847 hold_slack_ns=0.012142 timed_endpoints=31994 ... eco_cells_added_or_moved=0
   SIGNOFF PASS mee_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mee_eco: 31 passed; not applicable: antenna, rebuilt, faults

In the same build the project's own checks passed on every layout of both revisions and of the
all-layer fallback (floorplan and scan checks on every DEF: slice 42, 58 and 59 items, top 50,
70 and 71, all-layer 72, metal-only 72; flat timing, clock reports, Vt share, four-state check
and scan shift of the base, the all-layer and the metal-only revision; the GDS layer comparison;
``eco-bench-on-base``), the hand-off views of both revisions were built and read back, and the
unit pictures were drawn:

.. image:: 2026-12-27-release-1.1-completed-mee-units.png
   :width: 700

The base top of this build, spare cells in black (1,140: the clusters over the north and south
strips, and the bypass bank's region part and gate taps beside TT0 and TT1).

.. image:: 2026-12-27-release-1.1-completed-mee_eco_metal-units.png
   :width: 700

The metal-only ECO revision of this build, with the 329 spare cells that the change uses in
magenta (the cells it maps onto, the buffers of its taps and repair, and tie cells that now also
hold parked base gates) and the 811 it leaves in black; every cell is the base's, in the base's
place.

.. image:: 2026-12-27-release-1.1-completed-mee_slice-units.png
   :width: 500

The slice of this build, its 520 spares in black.

Two things went wrong on the way, and the record keeps both:

- At 09:04 the machine ran out of memory with three sign-off runs (the top's and the ECO's
  ``--record`` runs and the slice's release run) and the project's checks side by side: the
  kernel ended the ECO's sign-off run (its main process held 12.9 GB) after its bench had
  passed. ``make -k`` went on with the rest. The ECO's ``--record`` run was started again by
  hand in the same build at 09:25, once the slice's release run had ended, with
  ``signoff run signoff/mee_eco.toml --record -j 6 -D slice_views=build/mee_slice/views``.
  Each top-level sign-off run's main process grows to about 13 GB, so on this 47 GB machine two
  of them side by side is the most that fits.
- The metal-only revision's netlist and parasitics had no make rule in a clean build, so its
  flat timing, four-state check and scan shift, and the ECO's hand-off views, stopped with "no
  rule to make target". Commit 3a04d21 declares them as outputs of the stage's database; the
  clone was fast-forwarded to it (it changes that rule and documents only) and
  ``make -k THREADS=4 eco-metal-checks handoff`` passed in the same build at 09:29 with nothing
  rebuilt.

``make`` itself ended at 10:56 with exit 2, for those two targets and for ``release-eco``, which
depends on the first; each was made by hand in the same build as described, the ECO's release
run by ``signoff run signoff/mee_eco.toml --release -j 8 -D slice_views=build/mee_slice/views
--out build/release/mee_eco`` once its record run had passed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 24 24 6

   * - figure
     - release 1.0
     - release 1.1, build of 1f56e2c
     - release 1.1, build of e895475
     - from
   * - slice setup, hold
     - +19.8, +9.2 ps
     - +24.7, +7.2 ps
     - +26.3, +9.0 ps
     - sign-off
   * - top setup, hold
     - +66.7, +12.7 ps
     - +62.5, +13.1 ps
     - +18.5, +12.1 ps
     - sign-off
   * - flat setup, hold over the hierarchy
     - +14.7, +9.9 ps
     - +26.0, +9.8 ps
     - +24.6, +9.6 ps
     - own check
   * - ECO revision
     - all-layer
     - all-layer (the metal-only stage missed by 32.1 ps)
     - metal-only
     -
   * - ECO setup, hold
     - +26.7, +12.7 ps
     - +54.7, +13.1 ps
     - +17.8, +12.1 ps
     - sign-off
   * - ECO cells added, moved
     - 295, 0
     - 287, 0
     - 0, 0 (only wiring differs)
     - sign-off
   * - top power, drop (VSS)
     - 205.76 mW, 1.53%
     - 206.57 mW, 1.54%
     - 205.76 mW, 1.53%
     - sign-off
   * - slice power, drop
     - 44.26 mW, 0.85%
     - 44.45 mW, 0.85%
     - 44.33 mW, 0.85%
     - sign-off
   * - top mutants
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - sign-off
   * - spares: slice, top
     - none
     - 520; 1,085
     - 520; 1,140 (44 gate taps more)
     - floorplan check
   * - top cluster flops behind a clock gate
     - -
     - not counted
     - 14 of 44
     - placement report
   * - placed cells: slice, top
     - 47,601; 36,341
     - 48,491; 37,230
     - 48,800; 36,933
     - sign-off
   * - CI on an idle machine
     - -
     - 32.1 min (clone of 8f38a05)
     - 15.2 min (clone of e895475)
     - CI
   * - sign-off run time
     - 4.3 h for the whole release
     - slice 27 min; top 98 and ECO 137 min side by side
     - slice 31 min, top 62 min, ECO 70 min (record runs); release runs 37, 66 and 56 min
     - logs

Not run or open
---------------

- The metal-only stage ends at +9.2 ps at its own extraction, under its 10 ps target; its last
  repair round found no spare that helps. Sign-off reads +17.8 ps. The change's worst path begins
  with the base's 400 ps buffer tree from ``u_tensor_table.init_busy`` to the 96 write-data
  gates, which no metal-only fix can shorten.
- The top's setup margin at sign-off fell from +62.5 ps (build of 1f56e2c) to +18.5 ps, on an
  input port's path (``noc_arlen[3]`` into ``u_request.u_ar_input``); the layout repaired to its
  25 ps margin on its own timing, and the flat timing of the hierarchy reads +24.6 ps.
- 24 weak base gates that the change reads from afar found no free buffer within 15 um in the
  metal-only stage; the 44 gate taps of the bank stand beside the gates that the region part
  reads, and the rest are the compares' inputs.
- 14 of the top's 44 cluster flops stand behind a clock gate, and two free-running ones stand
  over 60 um from their clusters (integration notes, "Spare cells").
- The machine ran out of memory once in the release build (above); ``make release`` with four
  jobs can start three top-level sign-off runs at once, and the README now says to run at most two
  side by side.
