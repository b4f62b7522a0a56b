Release 1.2: SRAM clock gating
==============================

Release 1.2 cuts the engine's power by a fifth on release 1.1's workloads, in release 1.1's
outlines, pins and port budgets, with the sign-off testbenches, their vectors and the ECO's
testbench patch unchanged. Sixteen engines at release 1.1's 205.8 mW draw about 3.3 W on the die.
The only RTL change is a clock gate in front of every SRAM, enabled by the macro's own chip
enable. The layout needed six fixes before the new RTL met release 1.1's margins, and the
Makefile now orders the release build's sign-off runs to fit in memory.

Release 1.1 rebuilds from commit e4b0579 (see the README). Outcome: one clean build of commit
2816532 gave SIGNOFF PASS with ``--record`` and a passing release run for ``mee_slice``, ``mee``
and ``mee_eco`` (metal-only), at 33.96 mW a slice and 157.75 mW at the top, and no margin of
release 1.1 lower by more than 0.1 ps (the slice's hold, +9.0 to +8.9 ps).

.. image:: 2026-12-27-release-1.2-mee-units.png
   :width: 600

.. image:: 2026-12-27-release-1.2-mee_slice-units.png
   :width: 400

.. image:: 2026-12-27-release-1.2-mee_eco_metal-units.png
   :width: 600

The unit pictures of the release build: the routed top, a slice, and the metal-only ECO revision
with the spares in use in their own colour.

Where the power went in release 1.1
-----------------------------------

The clean release 1.1 build of commit e895475 was still on disk, so its sign-off runs'
``power/instances.tsv`` gave the table without a rebuild. ``scripts/power_table.py`` sums them by
instance kind and by unit. The instance files leave out the macro powers that sign-off adds on top
(4.4 mW a slice and 8.0 mW at the top), and the top's slices appear at zero, because sign-off
counts each slice at its own run's 44.33 mW.

.. list-table:: Release 1.1 power by instance kind, mW (instances only)
   :header-rows: 1

   * - kind
     - slice
     - top (without its slices)
   * - SRAM macros (8 a slice, 4 at the top)
     - 22.88 (57.3%)
     - 11.37 (55.6%)
   * - logic
     - 6.84
     - 0.76
   * - flops and latches
     - 5.49
     - 3.52
   * - clock buffers
     - 2.19
     - 2.14
   * - repair buffers
     - 2.12
     - 2.32
   * - hold buffers
     - 0.33
     - 0.25
   * - spare cells
     - 0.05
     - 0.05
   * - clock gates
     - 0.04
     - 0.04
   * - all instances
     - 39.93
     - 20.44

By unit, the slice's round keys (six macros) drew 17.7 mW and its keystream buffer (two macros)
6.5 mW. At the top the tensor table drew 5.9 mW and the MAC table 5.9 mW, nearly all of it in
their macros. Logic that synthesis flattened, with the clock tree and the repair and hold
buffers, came to 11.5 mW a slice and 5.6 mW at the top, spread over every unit.

Each fakeram view charges its internal energy on every clock edge, whether ``ce_in`` is high or
not: 2.70 mW a macro at 1 GHz, 21.6 of the slice's 22.9 mW of macro power. Leakage is almost all
SRAM leakage (128.9 uW a macro). Standard-cell leakage is about 0.07 mW a slice, so a change of
threshold voltage cannot recover power and would only spend margin.

Levers
------

- SRAM clock gates (taken). With the macro clocked only while ``ce_in`` is high, its internal
  power follows its accesses. From the RTL, bank A is read in 6 and bank B in 5 of the 10 cycles of
  a wave, and the keystream buffer is used in about 8 of the 16.67 cycles of a line. That
  predicts about 10 mW a slice, and the top's four macros come on top.
- Registers that rarely load, behind new clock gates (not taken). Flops drew 5.5 mW a slice, but
  every new enable is an expression of its own in the mutant draw, whose top bar had a margin of
  one, and a stuck-at-1 mutant on a power-only enable changes no output. The SRAM gates alone met
  both bars, so no mutants-only run was made for this lever and it was left out.
- Smaller cells where slack allows (not taken). Repair and hold buffers drew 2.4 mW a slice, and
  release 1.1's margins are bars of this release.
- Threshold voltage (dropped, as above).

The SRAM clock gates
--------------------

Every SRAM wrapper (``rtl/common/mee_sram_*.sv``) now holds a ``mee_clock_gate`` in front of the
macro's clock pin, with the wrapper's ``enable`` input, the net that drives ``ce_in``, as the
gate's enable and ``scan_en | scan_mode`` as its test enable. The gate is therefore open in every
cycle that reads or writes the macro, and the wrappers add no expression of their own. The round
keys took a ``test_en`` port for its six gates. There are 8 gates a slice and 4 at the top.

On the first layout of the new RTL (flow at eight threads, commit 412aa69), sign-off's power check
alone (``signoff run signoff/mee_slice.toml --only power`` with its own ``--out``) read
34.03 mW for the slice, against release 1.1's 44.33 mW and the bar of 35.4 mW. Gate-level
simulation from the random starts and from all ones passed on the slice in the same build
(24 of 24), so no access was lost.

The gates' enables are checked at the gates' own clock pins. ``scripts/gate_timing.tcl`` reports
them on a routed level at SS; on that first layout the slice's worst was +212.1 ps (the keystream
buffer's gate, from ``slot_valid_q``) and the top's +159.4 ps (tensor-table bank 0, from the AW
skid's output). Hold at the enables stood above +300 ps in the slice.

The ECO's RTL patch applied to the new RTL with offsets only. It was regenerated with
``diff -u`` against the new files (line numbers moved by two), with the same function.

What the new RTL broke in the layout
------------------------------------

Each fix below was found on a layout of the new RTL, and each was judged at the stage or sign-off
check that showed it. All builds ran the flow at four threads, the release's count, unless the line
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 34 30 14

   * - check that failed
     - cause
     - fix
     - commit
   * - metal-only stage stopped: no free OR3 or OA33
     - synthesis of the ECO revision on the new RTL maps the change's cones with OR3x1, OA33x2,
       NAND2x1 and more NOR2 and INV than the bank holds
     - the bank's compare part takes the cones' masters at their count and a quarter more
       (118 to 146 cells)
     - b1dbf09
   * - metal-only stage at -40.2 ps
     - two of the bypass's selects, each of about fifty loads, were driven by an INVx2 at 160 to
       210 ps of slew, under the slew limit, so the stage never split them over the region's
       buffers
     - the stage splits every net of the change with more than 16 data loads as a select:
       +6.3 ps (the base's own worst)
     - d71114c
   * - slice floorplan check: die 15,749 um2 of at most 15,700
     - the gates and synthesis grew the cells by 39 um2, which stepped the derived core by one
       grid each way
     - the slice's outline is fixed at release 1.1's (core 123.12 x 122.58 um), and the derived
       size and the starting utilization (56.3%) are printed
     - c897927
   * - top's routed base at -8.9 ps, metal-only stage at -8.9 ps with two slew misses
     - the top's layout constraints held its scan outputs with an output delay of 560 ps, which
       counts the slice's own clock-to-output again (564.8 ps at ``u_slice2/scan_out[30]`` on the
       fixed outline); two compare spares on base nets reached 261 and 263 ps of slew (limit 260),
       and the stage's slew repair skipped base-driven nets
     - the top's scan outputs are timed from the slices' pins to the ports (130 ps for the top's
       wires), and a base net whose slew the change breaks hands the change's loads to a buffer
       beside its driver: base +39.0 ps, metal-only +11.2 ps at the stage's extraction
     - 16aa74b
   * - top hold at sign-off +3.7 ps (release 1.1: +12.1 ps)
     - ``scan_in[23]`` into the key load's first chain flop and similar port paths, repaired only
       to 6 ps at the route stage and degraded by the reroute
     - the top's route stage repairs hold to 12 ps: sign-off +15.8 ps, for about 2,900 more hold
       buffers (36,452 to 39,349 cells)
     - 0ce5bdf
   * - slice setup at sign-off +15.1 ps (release 1.1: +26.3 ps)
     - ``xf_valid`` into the keystream's request gate, checked at the gate's early clock pin; the
       tree's mean arrival moved 12 ps later with the new gates, and the layout timed the input at
       the interface's 280 ps while sign-off takes the measured 700 ps
     - the slice's layout constraints take sign-off's measured input budgets, as they already did
       for the outputs: sign-off +29.3 ps
     - 2816532

The first clean release build (started 13:05 at commit c897927) was stopped by hand after its
layouts, when the top's base and the metal-only stage showed the -8.9 ps and the two slew misses
above. Its sign-off runs had not started.

The fourth row costs about 2,900 hold buffers in that build (2,049 more cells than release 1.1's
top in the release build). At 9 ps instead of 12 the route stage added about 2,240, and the flow's
hold stood at 15.2 ps either way. The flow repairs hold in one session with both corners loaded,
and sign-off, one corner at a time, read only a handful of paths under 12 ps, so most of those
buffers likely pad paths that sign-off reads as met. This was not traced path by path. The 12 ps
setting was kept, since it was the one that sign-off had judged.

Timing sign-off of the development build of 2816532 (``--only timing``, each level with its own
``--out``) and the project's flat timing on the same layouts:

.. code-block:: text

   mee_slice  func SS setup +29.3 ps   FF hold +8.9 ps
   mee        func SS setup +30.8 ps   FF hold +15.1 ps
   mee_eco    func SS setup +29.8 ps   FF hold +15.1 ps   (metal-only)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 25.4 ps (TNS 0.0 ps), hold 17.4 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 11.9 ps (TNS 0.0 ps), hold 17.4 ps (TNS 0.0 ps)   (metal-only)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 242.8 ps (TNS 0.0 ps), hold 10.3 ps (TNS 0.0 ps)

A mutants-only run of the top on the new RTL (``signoff run signoff/mee.toml --only mutants``
with its own ``--out``) caught 26 of 30 over all modules (bar 26) and 16 of 20 in control logic
(bar 14). The slice's whole sign-off run of the development build of 16aa74b caught 30 of 30 and
20 of 20. The testbench notes argue each survivor.

The order of the release runs
-----------------------------

In the release 1.1 build the kernel ended a top-level record run when both top-level record runs,
the slice's release run and the project's checks ran side by side. The Makefile now orders the
runs of one ``make`` call (commit a31182c). The project's own checks, the slice's record run and
then its release run come first, since the release run compares its figures with the
``runs/signoff.csv`` that the record run writes. The top's and the ECO's record runs wait for all
of them and run side by side, and both release runs wait for both record runs. A target named
alone starts as before. ``scripts/peak_memory.py`` watches each sign-off and release run from
beside it and writes the summed resident memory of the run's process tree to ``build/memory/``.
It stops with an error on a process id that does not exist, and read 0.5 GB for a process
holding 500 MB.

The release 1.2 build
---------------------

A clone of commit 2816532 with an empty build folder ran, with nothing heavy beside it,

::

   make -k -j 4 release THREADS=4 SIGNOFF_JOBS=7 RELEASE_JOBS=7

from 14:15:09 to 16:31:10 (2 h 16 min), and make ended with exit 0. The session had started at
12:27, so the release started 1 h 48 min into it, after the fixes of this record (the earlier
attempt at c897927 started 38 minutes in). Layouts, the project's checks and the pictures ran
while the slice's record run did.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - minutes
     - peak resident memory (GB)
     - verdict
   * - ``mee_slice`` record run
     - 14:17:51
     - 14:43:02
     - 25.2
     - 18.3
     - SIGNOFF PASS, 28 checks
   * - ``mee_slice`` release run
     - 14:43:00
     - 15:03:52
     - 20.9
     - 17.4
     - SIGNOFF PASS, 29 checks
   * - ``mee`` record run
     - 15:03:51
     - 15:41:41
     - 37.8
     - 19.8
     - SIGNOFF PASS, 29 checks
   * - ``mee_eco`` record run (metal-only)
     - 15:03:51
     - 15:48:43
     - 44.9
     - 21.9
     - SIGNOFF PASS, 30 checks
   * - ``mee`` release run
     - 15:48:43
     - 16:25:08
     - 36.4
     - 19.5
     - SIGNOFF PASS, 30 checks
   * - ``mee_eco`` release run
     - 15:48:43
     - 16:31:11
     - 42.5
     - 22.3
     - SIGNOFF PASS, 31 checks

The memory figures add up every process of a run's tree, so pages that the processes share are
counted more than once. With both top-level record runs going, ``free`` showed 32 GB in use and
14 GB available at most (15:22), and the kernel ended nothing.

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mee_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mee_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mee: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mee_eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... power_mw=33.963 period_ns=1 setup_slack_ns=0.029319 hold_slack_ns=0.008886 ...   (mee_slice)
   figures: ... power_mw=157.75 ...   (mee)
   figures: ... power_mw=157.77 ...   (mee_eco)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 25.4 ps (TNS 0.0 ps), hold 17.4 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 11.9 ps (TNS 0.0 ps), hold 17.4 ps (TNS 0.0 ps)   (metal-only)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 242.8 ps (TNS 0.0 ps), hold 10.3 ps (TNS 0.0 ps)
   PASS: mee 6_final: 38982 cells, RVT 34447, LVT 3192, SLVT 1343 (3.4%, limit 35%)
   PASS: mee_slice 6_final: 49846 cells, RVT 31936, LVT 11239, SLVT 6671 (13.4%, limit 35%)
   gds_layers: PASS, no cell layer differs

The project's own checks passed on every layout of the build: floorplan and scan checks (72 of
72 items on the routed top), clock reports at SS and FF in both modes, flat timing and the
slices' port budgets in both modes at SS and FF, the Vt shares, the four-state checks, the scan
shifts, the ECO testbench on the base, and the hand-off views of both revisions read back. The
all-layer stage's except list regenerated from this build by ``make eco-frozen`` equals the
committed one.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of its clean build of e895475, release 1.2's those of the build
above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - slice power, by group (clock, sequential, combinational, macros, leakage)
     - 2.23, 5.54, 9.28, 27.28, 1.10 mW
     - 2.21, 5.45, 9.43, 16.87, 1.11 mW
   * - slice power
     - 44.33 mW
     - 33.96 mW (-23.4%, bar 35.4)
   * - top power, by group
     - 2.17, 3.56, 3.33, 196.69, 0.56 mW
     - 2.25, 3.55, 3.35, 148.61, 0.55 mW
   * - top power (slices at their own runs' power)
     - 205.76 mW
     - 157.75 mW (-23.3%, bar 164.6)
   * - metal-only ECO power
     - 205.79 mW
     - 157.77 mW
   * - SRAM instances' power: slice (8), top (4)
     - 22.88, 11.37 mW
     - 12.47, 4.76 mW
   * - setup: slice, top, metal-only ECO
     - +26.3, +18.5, +17.8 ps
     - +29.3, +30.8, +29.8 ps
   * - setup flat: base, metal-only
     - +24.6, +10.9 ps
     - +25.4, +11.9 ps
   * - hold: slice, top, flat
     - +9.0, +12.1, +9.6 ps
     - +8.9, +15.1, +10.3 ps
   * - latency, throughput
     - 28 and 6 cycles, 4.39 cycles a line
     - 28 and 6 cycles, 4.39 cycles a line
   * - IR drop: slice, top (VDD, VSS)
     - 0.85%; 1.36%, 1.53%
     - 0.55%; 1.04%, 1.18%
   * - SLVT share: slice, top
     - 10.9%, 5.8%
     - 13.4%, 3.4%
   * - placed cells: slice, top
     - 48,800, 36,933
     - 49,846, 38,982
   * - outlines: slice die, top die
     - 125.28 x 124.74, 519.80 x 221.94 um
     - the same
   * - spares: slice, top clusters and cells, farthest cell
     - 40 and 520, 13.6 um; 44 and 572, 58.4 um
     - 40 and 520, 13.9 um; 45 and 585, 58.4 um
   * - mutants caught at the top (bars 26 of 30, 14 of 20); slice
     - 27 of 30, 16 of 20; 30 of 30, 20 of 20
     - 26 of 30, 16 of 20; 30 of 30, 20 of 20
   * - coverage at the top: lines, branches
     - 100%, 99.7%
     - 99.4%, 99.0%
   * - metal-only ECO: cells added or moved, nets rerouted, stage's own setup
     - 0, 772, +9.2 ps
     - 0, 800, +11.9 ps
   * - all-layer fallback: cells added (change and repair)
     - 285 (280 and 5)
     - 361 (282 and 79), over the 300 goal
   * - make release
     - 3 h 14 min, with a memory stop and two parts run by hand
     - 2 h 16 min, exit 0

The slice's hold fell by 0.1 ps and its SLVT share rose by 2.5 points, within the bars. The top's
coverage fell from 100% and 99.7% to 99.4% and 99.0%, above the bar of 90%, and the cause was not
traced. No margin fell by more than 5 ps.

The top's worst input path
--------------------------

Release 1.1's worst top path at sign-off ran from ``noc_arlen[3]`` into ``u_request.u_ar_input``
(+18.5 ps). In release 1.2 the top's worst setup path at sign-off runs from ``noc_awsize[2]``
into ``u_request.u_aw_input.skid_data[1]`` (+30.8 ps), and no AR port path is among the five
worst of ``core_clk`` (the fifth at +44.8 ps). In the layout constraints the AR skid's port paths
stand at +56.0 ps. The top's margin thus rose by 12.3 ps without moving the shape check, so it
stays ahead of the skid's register, as does the ID decode. The room
such a move would need is on the tensor table's new gate enables: +183.1 ps at SS in the routed
top's layout constraints (``scripts/gate_timing.tcl``), on the path from
``u_key_install.slot_loaded[0]`` through ``ar_good`` to bank 0's gate.

CI
--

A clean clone of commit 7f3ae7d with an empty HOME passed ``.ci/run`` on an idle machine in
11 min 53 s (top 7:16, ECO 4:43, slice 11:50, flow 3:35, side by side), against release 1.1's
15.2 minutes and the 20-minute aim. After the pending rows were added, a clean clone of 87e86d9
passed the same way in 10 min 45 s (top 7:20, ECO 4:40, slice 10:43, flow 3:48).

What stays open or was not checked
----------------------------------

The two misses, the fallback's cell count and the release's start, stand in ``signoff/pending``
with their figures and reasons.

- The all-layer fallback adds 361 cells against its goal of 300. Its stage's routed setup is
  -12.1 ps before its repair, on a base path from ``u_integrity.update[73]`` whose INVx1 the
  change loads (130 ps of slew), with three of the base's hold buffers on it, and the repair adds
  79 buffers. The fallback ships nothing, its sign-off (``make signoff-eco-all-layer``) was not
  run in this release. The metal-only revision closed after one fix of the bank and two of its
  stage (the selects, then the base nets' slew), within the three attempts that the plan allows,
  so it ships as ``mee_eco``.
- Four of the top's 30 drawn mutants survive, exactly at the bar of 26. The testbench notes argue
  each, and the testbench is locked for this release.
- The top's route stage repairs hold to 12 ps and the layout carries about 2,000 more hold
  buffers than release 1.1's (0.31 mW against 0.25 mW of hold-buffer power at the top).
- Registers that rarely load were not put behind new clock gates, and no smaller cells were
  taken, because the SRAM gates alone met both power bars.
- SRAM timing, power and drop rest on typical-only views and on the assumed bump map.
