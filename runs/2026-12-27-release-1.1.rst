Release 1.1: spare cells and the metal-only ECO
===============================================

Release 1.1 puts spare cells into both levels and a bank for the tensor-table version bypass
into the top, so that a fix found after the base's masks, and the bypass itself, can be made
in metal alone. The RTL is unchanged, and the patches in ``eco/`` keep their function.

What ran
--------

The release ran in parts from one build folder, as it was changed on the way:

1. A clone of commit cbae246 with an empty build folder ran ``make -j 3 release SIGNOFF_JOBS=7
   RELEASE_JOBS=5`` from 01:57. It synthesized and laid out both levels and the ECO revision,
   and ``mee_slice`` gave SIGNOFF PASS with ``--record`` at 02:27. The ECO stage had added 305
   cells, so its except list no longer matched, and make stopped after the slice's run.
2. The clone was fast-forwarded to commit 1f56e2c, which changes only the ECO stage (spare
   buffers for its repair buffers) and the ECO's except list, and the ECO stage was run again
   in the same build (287 cells). The slice and base top layouts stayed as built.
3. From 02:30, in the same build: ``signoff run --record`` of ``mee`` and of ``mee_eco`` side by
   side (six jobs each), and one make of the project's own checks, the ECO's bench on the base
   RTL, the metal-only stage, the hand-off views and the pictures, with the three sign-off
   targets held as made (``make -o signoff-slice -o signoff-top -o signoff-eco``).
4. ``signoff run --release`` of ``mee_slice`` from 02:46, beside them.

``mee`` gave SIGNOFF PASS at 04:08 and ``mee_eco`` at 04:47. The release run of ``mee``
started at 04:09, once its record stood, and was stopped unfinished at 04:49 with ten checks
passed; the ECO's release run was not started.

Spare cells
-----------

The spares stage (``flow/spares.tcl``) places the general clusters and the bank's region part
after scan insertion, and the placement stage places the clusters' flops and the bank's compare,
tap, wire and flop parts after global placement. The floorplan and scan check counts them by
site, measures the distance from every cell to its nearest cluster, traces every spare input to
its own cluster's tie cell, and follows every spare flop to ``core_clk``, its chain and, on the
routed layouts, its clock leaf.

.. code-block:: text

   spares: 28 clusters wanted, lattice pitch 28.9 um gives 34
   spares: 3 clusters added beside cells beyond 45.0 um
   spares: 7 clusters added in free room beyond 58.0 um
   place: 44 cluster flops on the chains
   place: bypass bank of 118 compare spares, 16 tap buffers, 24 wire buffers on 4 runs and 5 flops
   PASS spares:share: 572 general spares, 1.58% of 36297 placed cells, 1085 spares in all
   PASS spares:distance: every cell within 58.0 um of a cluster, at most 60 (rebuffer3939)
   PASS spares:flops_on_leaves: 0 of 49 spare flops not on a leaf of the tree

On release 1.0's routed top, which has no spares, the same check fails six items (exit 1):

.. code-block:: text

   FAIL spares:clusters: 0 clusters of 13 cells, 28 wanted, 0 with another mix
   FAIL spares:share: 0 general spares, 0.00% of 36341 placed cells, 0 spares in all
   FAIL spares:flops_on_clock: 0 spare flops, 0 not clocked by core_clk
   FAIL spares:bank: 56 masters short in the bypass bank region AND2x2_ASAP7_75t_R 0 of 3
   63 passed, 6 failed

.. image:: 2026-12-27-release-1.1-mee-units.png
   :width: 700

The base top of this build (``make pictures``), spare cells in black: the clusters over the north
and south strips and the bypass bank's region part beside TT1.

.. image:: 2026-12-27-release-1.1-mee_eco_metal-units.png
   :width: 700

The metal-only layout of this build, with 300 spares in use in magenta (the 293 that the change
maps onto, and tie cells that now also hold the inputs of parked base gates); everything else
is the base, cell for cell.

Cause and fix: the top's clock tree
-----------------------------------

The first layouts with spares missed the project's clock slew limit at the top: 53 clock pins
over 60 ps at SS, a skew of 64.7 ps against 37.6 in release 1.0, and flat setup of -20.6 ps. The
tree builder warned that it could not keep its buffer distance, with cells up to 153 um apart.
Diagnostic builds of the top from the same stitched database, each taken to the clock tree,
isolated the cause:

.. list-table:: Top clock tree, by where the spare flops stood
   :header-rows: 1
   :widths: 52 16 16 16

   * - build
     - buffer distance kept
     - tree levels
     - leaf buffers
   * - no spares at all
     - yes
     - 17
     - 455
   * - clusters without flops, no bank after placement
     - yes
     - 17
     - 443
   * - cluster flops fixed at the clusters' sites before placement
     - no
     - 13
     - 486
   * - cluster flops at the clusters' sites after global placement
     - no
     - 12
     - -
   * - the same, on gated branches only
     - no
     - 12
     - -
   * - cluster flops beside the register nearest each cluster
     - yes
     - 17
     - -

A flop fixed at a cluster's own site stands among cells whose registers are mostly behind clock
gates, so each needed a leaf of its own, and before placement it also pulled its neighbours on
the scan chain. Beside a register and on that register's clock net, the tree gives it a leaf
that it already has. A buffering step after the tree (long clock nets cut at 60 um) was also
tried: it left the tree unbalanced (skew 165.7 ps) and was taken out. With the flops beside
registers the routed top's clock report passes at SS and FF in both modes (final base: skew
27.4 ps, worst slew 54.1 ps at SS, against 37.6 and 45.0 ps in release 1.0).

The route stage now also repairs slew misses on the extracted wires (two pins were 6 and 17 ps
over the library's 260 ps), and a repair buffer that had landed 61 um from every cluster led to
clusters in free room beyond the limit.

The metal-only ECO
------------------

``flow/eco_metal.tcl`` maps the patch of ``scripts/eco_cones.py`` onto free spares of the base's
routed database: compares onto the spares nearest the middle of their drivers, the rest onto the
region part, the four new registers onto the bank's SDFHx4 flops (only D leaves its tie, so the
clock leaf and the chain stay). Gates that the change no longer needs stay with their inputs on
a spare tie. Repair only rewires: a gate moves to a faster spare of its logic, a base net that
the compares load hands those loads to a tap buffer, a long net takes a spare buffer half way,
and a select of some fifty loads is split over spare buffers in groups of 16.

On a development base (commit 0c3b92a, the first layout with spares, whose top clock tree missed
the slew limit as above) the stage closed: routed setup +11.8 ps, hold +5.3 ps, 295 spares in
use, and sign-off's frozen group (with ``base_layers``: 0 cells added, removed, resized or
moved), equiv group and timing group (+23.2 ps, +3.7 ps) all passed. The GDS comparison of
``scripts/gds_layers.py`` found no cell layer and no placement changed and 13 of 48 layers
different, all wiring (V1 to V6 and their M1 enclosures, M2 to M7). On release 1.0's pair it
exits 1: every front-end layer, M1's cell part, the threshold-voltage layers and the cell
outlines differ.

On the later layouts it missed, in three attempts with different fixes, each on the base as it
stood (development layouts between commits 792fd42 and 89eb30d):

.. list-table:: Metal-only ECO, stage's own extraction at SS
   :header-rows: 1
   :widths: 55 15 15 15

   * - attempt
     - first route (ps)
     - routed (ps)
     - slew misses
   * - the stage as it closed on the development base
     - -196.7
     - -121.4
     - 50
   * - wire buffers also on the runs to the three far changed registers
     - -176.5
     - -75.2
     - 50
   * - 16 BUFx4 in the region part, selects split in groups of 16
     - -222.6
     - -105.1
     - 0
   * - the release base (commit 1f56e2c, this run's ``make eco-metal``)
     - -201.0
     - -32.1
     - 0

Every miss is one path, into ``u_tensor_table.entry_version_max`` (from
``u_tensor_table.init_busy`` through a base NOR2x1 that the change now loads, or from
``u_request.stage2[44]``), through the bypass's AO332, AO21 and AND chain in the region. The
release placement put that register 135 um east of the region's middle (84 um in release 1.0).
The all-layer stage closes the same change on this base because it adds and sizes cells where
the path needs them; in metal alone the chain can only move to spares of the same function, and
the nearest AND spares stand in the region. In the release run the next path has +23.8 ps, 293
spares are in use, 668 nets were rerouted and the layout keeps all 1,326,904 instances of the
base, fill included. ``scripts/gds_layers.py`` on the base's and
this layout's GDS:

.. code-block:: text

   19/0     M1 drawing             first metal  same      differs, vias
   20/0     M2 drawing             wiring       same      differs, 23.688 um2, vias
   70/0     M7 drawing             wiring       -         differs, 77.750 um2, vias
   gds_layers: 13 of 48 layers differ; 0 cell placements only in build/mee/6_final.gds, 0 only in build/mee_eco_metal/6_final.gds
   gds_layers: PASS, no cell layer differs

The layers that differ are M1 (the vias' enclosures only), M2 to M7 and V1 to V6.

The metal-only revision is therefore not signed off, and the ECO revision of release 1.1 is
release 1.0's all-layer stage run on base 1.1, as the plan allows, with one change: each buffer
that its repair adds hands its nets to the nearest free spare buffer within 20 um and goes. On
this base the stage first added 305 cells, over the 300 allowed; with the spare buffers 18 of its
27 repair buffers are spares, and it adds 287 (278 of the change, 9 for repair), moves none and
removes 17, with routed setup +46.1 ps and hold +10.8 ps at the stage's extraction:

.. code-block:: text

   eco: 278 cells added, 17 removed
   eco: 18 repair buffers moved onto spare buffers
   eco: routed setup 46.1 ps, hold 10.8 ps
   eco: repair added 9 cells

The metal-only stage stays in the flow (``make eco-metal``, in ``build/mee_eco_metal``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - run
     - result
   * - ``mee_slice``
     - ``--record``, then ``--release``
     - SIGNOFF PASS, 28 passed; release SIGNOFF PASS, 29 passed (record check 17 of 17). Setup
       +24.7 ps, hold +7.2 ps, 48,491 placed cells, 39,946 synthesized, mutants 30 of 30 and
       20 of 20, IR drop 0.85%
   * - ``mee``
     - ``--record``
     - SIGNOFF PASS, 29 passed. Setup +62.5 ps at SS, hold +13.1 ps at FF, 37,230 placed cells,
       21,607 synthesized, 181,180 at all levels, mutants 27 of 30 and 16 of 20, lines 100% and
       branches 99.7%, bench 4.39 cycles a line, IR drop 1.36% (VDD) and 1.54% (VSS)
   * - ``mee_eco``
     - ``--record``
     - SIGNOFF PASS, 30 passed. Setup +54.7 ps at SS, hold +13.1 ps at FF; frozen with
       ``clock_tree``, ``placement``, ``pins``, ``pin_order`` and ``outline``: 287 cells added,
       0 moved, 17 removed, 736 nets rerouted (goal at most 300); 37,500 placed cells, mutants 27
       of 30 and 16 of 20, IR drop 1.54%

The project's own checks all passed in the same build (one make, exit 0):

.. code-block:: text

   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 26.0 ps (TNS 0.0 ps), hold 14.6 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 253.5 ps (TNS 0.0 ps), hold 9.8 ps (TNS 0.0 ps)
   PASS: mee_slice 6_final: 48491 cells, RVT 30309, LVT 11086, SLVT 7096 (14.6%, limit 35%)
   PASS: mee 6_final: 37230 cells, RVT 32815, LVT 2795, SLVT 1620 (4.4%, limit 35%)
   PASS: mee 6_final: 37500 cells, RVT 33037, LVT 2831, SLVT 1632 (4.4%, limit 35%)
   scan shift: 152 chains of 135 to 346 flops shifted 410 cycles
   xcheck: 17 control outputs over 600 cycles, 0 unknown samples
   eco-bench-on-base: the run without the fence fails on the base RTL as it should
   gds_layers: PASS, no cell layer differs

The floorplan and scan check passed on every DEF (slice 42, 50 and 59 items on the scan, placed
and routed DEFs; top 50, 68 and 69; ECO 70), and the clock reports at SS and FF in both modes.

Power by group
--------------

Sign-off's power adds the specification's macro powers (``macro_mw``) to each macro's own Liberty
power, so a slice's eight macros count 27.28 mW of its 44.45, and its cells 17.17 mW. The worst
drop of the slice stands at a round-key macro's supply pins (0.85% on VDD, 0.81% on VSS); no
standard cell drops more than 0.31% (from the analysis's ``VDD.voltage.csv`` and
``VSS.voltage.csv``). At the top the macros (four slices at their own run's 44.45 mW and four
SRAMs at 19.4 mW) draw 197.2 of 206.6 mW, and the worst drop stands at a slice's pins (1.54% on
VSS at ``u_slice2``, 1.36% on VDD at ``u_slice3``), where the worst standard cell sees 1.21%
and 0.79%.

.. list-table:: Power by group, mW (leakage is part of each group)
   :header-rows: 1
   :widths: 18 12 12 14 12 12 10

   * - level
     - clock
     - sequential
     - combinational
     - macros
     - leakage
     - total
   * - slice 1.0
     - 2.21
     - 5.48
     - 9.29
     - 27.28
     - 1.10
     - 44.26
   * - slice 1.1
     - 2.22
     - 5.53
     - 9.42
     - 27.28
     - 1.11
     - 44.45
   * - top 1.0 (slices as macros)
     - 2.53
     - 3.52
     - 3.30
     - 196.41
     - 0.54
     - 205.76
   * - top 1.1 (slices as macros)
     - 2.54
     - 3.56
     - 3.32
     - 197.16
     - 0.55
     - 206.57

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - release 1.1
     - note
   * - slice setup, hold
     - +19.8, +9.2 ps
     - +24.7, +7.2 ps
     - sign-off
   * - top setup, hold
     - +66.7, +12.7 ps
     - +62.5, +13.1 ps
     - sign-off
   * - top power, drop (VSS)
     - 205.76 mW, 1.53%
     - 206.57 mW, 1.54%
     - sign-off
   * - top mutants
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - sign-off
   * - flat setup, hold over the hierarchy
     - +14.7, +9.9 ps
     - +26.0, +9.8 ps
     - own check
   * - ECO revision setup at the stage
     - +16.4 ps (routed)
     - +46.1 ps (routed)
     - stage log
   * - slice cells, placed (without spares)
     - 47,601
     - 48,491 (47,971)
     -
   * - top cells, placed (without spares)
     - 36,341
     - 37,230 (36,145)
     -
   * - ECO setup, hold
     - +26.7, +12.7 ps
     - +54.7, +13.1 ps
     - sign-off
   * - ECO cells added, moved
     - 295, 0
     - 287, 0
     - sign-off
   * - spares: slice, top
     - none
     - 520; 1,085 (572 in clusters, 513 in the bank)
     -
   * - slice power, drop
     - 44.26 mW, 0.85%
     - 44.45 mW, 0.85%
     - sign-off
   * - slice utilization after placement repair (with spares)
     - 58.2%
     - 58.1% (58.5%)
     - floorplan check on the placed DEF
   * - run time
     - 4.3 h for the whole release
     - slice sign-off 27 min, its release run 48 min; top sign-off 98 min and ECO sign-off 137
       min side by side
     - 

Other findings
--------------

- Top testbench: the controller run now sends its runs of one slice's lines again with R valid
  in six cycles of every eight, which catches the keystream wait-count mutant (27 of 30 and 16 of 20 in this sign-off run). The
  three that survive change no port (``tb/README.rst``, "Mutants that no run catches").
- CI on an otherwise idle machine (a clean clone of 2bcac9f, empty HOME) took 24.6 minutes:
  the top's checks 24:34, the ECO's bench 21:16, the slice's checks 13:56 and the slice's flow
  4:28. A 3-second layout stage ran beside it. A clean clone of 8f38a05, the release tree with
  this record, passed in 32.1 minutes the same way (top 32:03, ECO 28:11, slice 17:38, flow
  5:27). The aim is 20 minutes, so ``ci_time`` stays pending.

Not run or open
---------------

- The metal-only revision misses setup by 32.1 ps on one path (above) and is not signed off.
- The release run of ``mee`` was stopped unfinished, and that of ``mee_eco`` was not started,
  so release 1.1 has passed the release bars only at the slice.
- Gate-level simulation, DRC and the power and drop analysis of the metal-only layout were not
  run; it had the stage's own timing and the GDS comparison only.
- 15 of the bank's 16 tap buffers went to one attempt of the metal-only stage on the development
  base, so little of that part is left for a later change.
- The top's spares reach 1.6% of its placed cells, over the 1% aimed at, because far free room
  in the north strip takes clusters of its own.
