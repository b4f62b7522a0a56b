=============
Release notes
=============

Walhalla-MEE is handed over as two revisions, the base and the ECO revision ``mee_eco``, and
each release is signed off at every level (``mee_slice``, ``mee`` and ``mee_eco``) from one clean
build. The figures below name the run that made them, and the run records hold the reports.

Release 1.4
===========

Release 1.4 mends one defect of release 1.3 and keeps its targets. The slice's RTL and layout
are release 1.2's, and the top was laid out again.

- Both resets asserted together at their minimum lengths, with ``key_clk``'s first edge after
  the core reset's end, no longer load a key slot with a request older than the key reset, such
  as a start state's. A core reset now answers every request that the core sees during the reset
  without a copy, so a key whose fourth word is taken before ``core_rst_n`` is released is
  dropped, and ``key_load_ready`` rises on the third ``key_clk`` edge after the key reset.

The testbench has one new step in each of the ``reset_both`` and ``reset_key`` runs. The first
fails on release 1.3 in the RTL simulation, and the second, a power-up before the first clock
edge, fails on release 1.3's netlists in gate-level simulation from two of its four start
states. The bypass bank is recounted for the new RTL's ECO cones (480 cells in its region and
compare parts).

In the clean build of commit bf89a84 (record "Release 1.4: both resets from a random start
state"), every level gave SIGNOFF PASS with ``--record`` and passed its release run. The top
draws 157.72 mW at +45.3 ps of setup and +15.8 ps of hold, and the metal-only ECO revision
157.74 mW at +32.3 ps and +15.8 ps with no cell added or moved. The all-layer fallback adds 270
cells, within its goal of 300.
Its sign-off with ``--record`` passed in the same build, at +23.1 ps of setup and +15.8 ps of
hold, so no pending item is left.

Release 1.3
===========

Release 1.3 mends three defects of release 1.2 and keeps its targets. The slice's RTL and layout
are release 1.2's, and the top was laid out again.

- A core reset of the minimum length during a key handshake no longer installs the old key again
  or loses the next key load: the reset clears the core's acknowledge only once the request is
  seen low. A key that the core had copied before a core reset completes its handshake without
  an install.
- A key reset during a key handshake no longer clears the held slot, which the core may still
  copy, so the new key can no longer land in slot 0.
- A read-pass line that is counted but not folded (a controller error on a beat, or interleaved
  R beats) keeps its pass poisoned, whatever the reference MAC left out.

``key_clk`` is specified at up to 200 MHz, any lower frequency and any phase. The testbench has
one new step in each of the ``reset_core``, ``reset_key`` and ``controller`` runs, each of which
fails on release 1.2. The documents also correct the NoC port's input registers, the poison
query's bound (nine cycles of waiting, not six) and six rules that a reader could not find.

The top's layout constraints now hold every path from a slice's data output to the slice's
output budget, and the bypass bank is recounted for the new RTL's ECO cones (469 cells in its
region and compare parts).

In the clean build of commit 5347830 (record "Release 1.3: key handshake across resets, unfolded
read lines"), every level gave SIGNOFF PASS with ``--record`` and passed its release run. The top
draws 157.70 mW at +40.6 ps of setup and +15.1 ps of hold, and the metal-only ECO revision
157.72 mW at +19.7 ps and +15.1 ps with no cell added or moved. The all-layer fallback adds 287
cells, within its goal of 300.

Release 1.2
===========

Release 1.2 recovers power in release 1.1's outlines, pins and port budgets, with the sign-off
testbenches, their vectors and the ECO's testbench patch unchanged. Each SRAM's clock runs
through a clock gate in its wrapper, enabled by the macro's own chip-enable net, because the
macro views charge their read energy on every clock edge. The slice draws 33.96 mW (release 1.1:
44.33 mW) and the top 157.75 mW (205.76 mW), both 23% lower, in the clean build of commit 2816532
(record "Release 1.2: SRAM clock gating").

The new RTL needed five layout fixes to keep release 1.1's margins:

- The slice's outline is fixed at release 1.1's, since the new cells stepped the derived core
  past the die-area goal.
- The bypass bank's compare part holds the masters that the change's cones now need (146 cells).
- The metal-only stage splits the change's selects over the region's buffers whether or not they
  break the slew limit, and hands the change's loads on a base net to a buffer beside its driver
  when they break it.
- The top's layout constraints time the scan outputs from the slices' pins, and its route stage
  repairs hold to 12 ps.
- The slice's layout constraints take sign-off's measured input budgets.

Setup margins rose to +29.3 ps (slice), +30.8 ps (top) and +29.8 ps (metal-only ECO), and hold
margins stand at +8.9 ps (slice) and +15.1 ps (top), against release 1.1's +26.3, +18.5, +17.8,
+9.0 and +12.1 ps. ``make -j 4 release`` now orders its sign-off runs so that no top-level run
overlaps the slice's runs or the project's checks and at most two overlap each other, and each run
leaves its peak resident memory in ``build/memory/``.

Open after release 1.2: the all-layer fallback adds 361 cells against its goal of 300, and four of
the top's 30 drawn mutants survive, exactly at the bar.

Release 1.1
===========

Release 1.1 adds spare cells to both levels and makes the ECO revision's bypass in metal alone.
The RTL is unchanged from release 1.0, and the patches in ``eco/`` keep their function.

Spare cells
-----------

Spare cells let a fix found after the base's masks be wired in metal alone. Each slice holds 40
clusters and the top 44, each made of RVT inverters, buffers, NAND2, NOR2, AOI21, OAI21, AOI22,
AO22, XNOR2 and a scan flop. Every cell stands within 14 um (slice) and 59 um (top) of a cluster.
The top also holds a bank of 568 cells (ties included) for the tensor-table version bypass.

Spare flops are clock sinks and sit on the scan chains. A cluster's flop stands beside a register
on a free-running clock leaf wherever one stands within the cluster's reach (40 um in a slice,
60 um at the top). All 40 cluster flops of a slice run free, and 30 of the top's 44.

The specification gives the sites, the mix and the count ("Spare cells"), and the integration
notes say how to find and use a spare ("Spare cells").

Metal-only ECO revision
-----------------------

The ECO revision of release 1.1 is the bypass made in metal alone. It uses only the base's
spares, adds, removes, resizes and moves no cell, and differs from the base only in wires and
vias. It is signed off as ``mee_eco`` (``signoff/mee_eco.toml``, built in
``build/mee_eco_metal``).

In the first release 1.1 build (commit 1f56e2c, record "Release 1.1: spare cells and the
metal-only ECO") the metal-only stage missed setup by 32.1 ps on one path into
``u_tensor_table.entry_version_max``. The placement had put that register 135 um east of the
middle of the bank's region part, where the bypass's selects stand. In that build the ECO
revision was the all-layer stage run on base 1.1 instead, which added 287 cells and gave SIGNOFF
PASS (setup +54.7 ps, hold +13.1 ps).

We fixed the cause in the base (record "Release 1.1: the metal-only bypass closed in the base"):

- The placement keeps the tensor table's registers whose D logic the change alters beside the
  region part. ``entry[1]``, ``entry_open`` and ``entry_version_max`` moved from about 160 um to
  9 um from the region's middle.
- A gate-tap bank part puts a buffer beside each weak base gate that the change reads from afar
  (44 in this layout).
- The metal-only stage takes the cheapest spare over all patterns, not the first pattern's.

The re-laid base first failed the flat port check, with the top's share of a slice's scan output
at 564.4 ps against the slice's 560 ps output budget. The top's layout constraints now time the
scan outputs against that budget, and the worst share fell to 505.1 ps.

On this base the metal-only stage ends at +9.2 ps at its own extraction, and sign-off reads
+17.8 ps. The metal-only revision was first signed off under its own configuration in the
development build of commit 6f297fe (SIGNOFF PASS, 30 checks, gate-level simulation, DRC, LVS,
power and drop among them), and only then became the ECO revision in commit e895475.

The all-layer ECO stage stays buildable as the fallback (``signoff/mee_eco_all_layer.toml``,
``make signoff-eco-all-layer``). On the final base it adds 285 cells. Its sign-off figures are
those of the release 1.1 build of commit 1f56e2c (record "Release 1.1: spare cells and the
metal-only ECO").

Release build
-------------

The figures of the README's targets table come from one clean build of commit e895475 with an
empty build folder, made by:

::

   make -k -j 4 release THREADS=4 SIGNOFF_JOBS=6 RELEASE_JOBS=5

Record "Release 1.1: the metal-only bypass closed in the base" gives each part's time.

.. list-table:: Verdicts of the release build of e895475
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - sign-off with ``--record``
     - release run
   * - ``mee_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``mee``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``mee_eco`` (metal-only)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

The project's own checks passed in the same build on every layout of both revisions and of the
all-layer fallback:

- flat timing of the whole hierarchy in both modes at SS and FF, with the slice's port budgets
- clock reports, the SLVT share and the four-state check
- floorplan and scan checks on the scan, placed and routed DEFs
- the scan shift of every chain
- the GDS layer comparison of the base and the metal-only layout (13 of 48 layers differ, all of
  them wiring)

The ECO's testbench fails on the base RTL only in its run without the fence.

Two parts of the build were made by hand, and both are in the record:

- The machine (47 GB) ran out of memory with three sign-off runs (the top's and the ECO's
  ``--record`` runs and the slice's release run) and the project's checks side by side. The
  kernel ended the ECO's record run, which was run again by hand in the same build, and the
  ECO's release run was then started by hand. Each top-level sign-off run holds about 13 GB.
- The metal-only stage's netlist and parasitics had no make rule in a clean build, so their
  checks and the ECO's hand-off views stopped. Commit 3a04d21 declares them as outputs of the
  stage's database, and those targets then passed in the same build with nothing rebuilt.

Release 1.1 therefore rebuilds from commit e4b0579, not from e895475, and ``make -j 4 release``
orders the runs so that at most two top-level sign-off runs stand side by side and none beside
the slice's runs or the top's checks.

CI
--

Each bench test now runs in a process of its own (Top-level testbench, "Runs"), which cut the
compile of the top bench from 902 s to 179 s (record "Release 1.1: the metal-only bypass closed in
the base"). A clean clone of e895475 with an empty HOME, on a machine that ran nothing else, passed
CI in 15.2 minutes against the 20-minute aim:

.. list-table:: CI of a clean clone of e895475
   :header-rows: 1
   :widths: 60 40

   * - job
     - time
   * - slice's checks
     - 15:04
   * - top's checks
     - 8:56
   * - ECO's bench
     - 6:06
   * - slice's flow
     - 4:41

A clone of 8f38a05, before each bench test ran in a process of its own, had taken 32.1 minutes
the same way.

Open
----

- The metal-only stage ends at +9.2 ps of setup at its own extraction, under its 10 ps target
  (sign-off reads +17.8 ps). Its last repair round found no spare that helps, and the change's
  worst path starts with the base's 400 ps buffer tree from ``u_tensor_table.init_busy``.
- The top's setup margin at sign-off fell from +62.5 ps (build of 1f56e2c) to +18.5 ps, on an
  input port's path (``noc_arlen[3]`` into ``u_request.u_ar_input``), with the kept registers,
  the gate taps and the tighter scan-output timing in the layout. Flat timing of the hierarchy
  reads +24.6 ps in the same build.
- The release build ran out of memory once (above), and the ECO's record run was made again by
  hand.
- Three of the top's thirty drawn mutants survive. None changes a port: a bit of the hash
  multiplier that is always 0, a 16th ciphertext-buffer entry that ``hash_busy`` never lets
  fill, and an allocator saturation that no slice reaches (Top-level testbench, "Mutants that no
  run catches").
- The ECO testbench's neighbour-tensor trials catch the drawn mutant of the bypass's compares,
  but not every bit of every compare (record "ECO revision: size and mutants closed").
- 14 of the top's 44 cluster flops stand behind a clock gate, where no free-running register
  stands within 60 um of their cluster. Each has a named free-running spare flop farther away
  (integration notes, "Spare cells").
- SRAM timing, power and drop rest on the typical-only fakeram views, and the top's drop on the
  assumed bump map of the integration notes, so they are estimates.

Release 1.0
===========

Release 1.0 is the tree of commit bd6fae6 (record "Release 1.0 run of both revisions"). Its base
and its ECO revision were signed off from one clean build, and ``git checkout bd6fae6 && make
release`` in a clean clone rebuilds it. RTL freeze stands at commit d78fb5c for the base. The
ECO's RTL change is the patch in ``eco/``, which ``make`` applies to a copy, so the base RTL is
unchanged. The ECO revision of release 1.0 is made by the all-layer ECO stage on the routed base.

The build ran the following in 4.3 hours, with nothing moved or started by hand:

::

   make -j 3 release SIGNOFF_JOBS=6 RELEASE_JOBS=6

.. list-table:: Release 1.0 build of bd6fae6 (setup at SS, hold at the worst corner)
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - level
     - sign-off with ``--record``
     - release run
     - setup
     - hold
   * - ``mee_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +19.8 ps
     - +9.2 ps
   * - ``mee``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +66.7 ps
     - +12.7 ps
   * - ``mee_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +26.7 ps
     - +12.7 ps

The ECO added 295 cells (at most 300 allowed), removed 18 and moved none. The record gives the
other figures of that build.

The first release run (record "Release 1.0 run") signed off the slice and the base top, but not
the ECO revision, which had added 354 cells and left one mutant of the bypass alive. Record "ECO
revision: size and mutants closed" brought both within their bars before the build above.

CI passed in 28.5 minutes beside the ECO's release run of that build, over its 20-minute aim,
and the time on an idle machine was not measured (record "Release 1.0 run of both revisions").
