Release 1.3: key handshake across resets, unfolded read lines
==============================================================

Release 1.3 mends three defects of release 1.2 in the top's RTL and keeps every target of release
1.2. A core reset of the minimum length during a key handshake could install the old key again
and lose the next key load. A key reset just after the fourth word could install the new key
into slot 0. A read-pass line counted but not folded could cancel against a line that the
reference left out, and clear poison. The slice's RTL is unchanged, so its layout is release
1.2's. The top was laid out again and needed a bank recount for the ECO and a new layout
constraint at the slices' outputs.

Outcome: one clean build of commit 5347830 gave SIGNOFF PASS with ``--record`` and a
passing release run for ``mee_slice``, ``mee`` and ``mee_eco`` (metal-only), at 157.70 mW at the
top, +40.6 ps of setup and +15.1 ps of hold.

.. image:: 2026-12-28-release-1.3-mee-units.png
   :width: 600

.. image:: 2026-12-28-release-1.3-mee_eco_metal-units.png
   :width: 600

The unit pictures of the release build: the routed top and the metal-only ECO revision with the
spares in use in their own colour. The slice's is release 1.2's.

The three defects
-----------------

- Core reset during a key handshake. The core's acknowledge was cleared by the reset even when
  the key side had already seen it and lowered its request. The request synchronizer has no
  reset, so after a reset of 8 cycles that began 5 or 6 core cycles after the fourth word, the
  core saw the old request again, copied the old key and raised a fresh acknowledge, which the
  next key load then took as its answer. That load was lost, and a read naming its slot was
  answered with SLVERR. The core reset now clears the acknowledge only once the request is seen
  low (``rtl/top/mee_key_load.sv``), so the key side never sees the acknowledge fall while the
  core still sees its request. This holds at any ``key_clk`` and with ``key_clk`` stopped, so the
  minimum core reset stays at 8 cycles. A key that the core had copied before the reset now
  completes its handshake without an install.
- Key reset after the fourth word. The held slot was cleared by the key reset in the same edge
  that lowered the request, while the core could still copy it for up to three core cycles. The
  held slot now has no reset, like the held key, and changes only with a word taken on the port.
  This makes the crossing waiver's reason true. The request itself is the only other register
  that the core samples across this crossing, and it is meant to fall.
- Unfolded read lines. A result that is counted but not folded contributed 0 to the fold, so a
  read line with a controller error, or whose R beats were interleaved, cancelled against a line
  that a bad strobe had left out of the reference. In an open read pass such a result now
  clears the tensor entry's poison bit, which the open writes as 1, and the close keeps poison
  when the bit is 0 (``rtl/top/mee_integrity.sv``). The poison query reports an open pass as
  poisoned (``rtl/top/mee_poison_query.sv``), as it did when the bit stayed 1. The slice, whose
  results are unchanged, needed nothing. The engine's Python model follows the same rule, with a
  test that fails on the old model.

The documents state the key handshake across each reset, the ``key_clk`` range (up to 200 MHz,
any lower frequency and any phase) and its derivation, the crossing's waiver and the SDC comment,
and how an unfolded line acts on its pass.

Tests
-----

The testbench gained one step in each of three runs (the bench has twelve runs, its limit).
Each step failed on the release 1.2 RTL (7ece717) and passes on the new RTL:

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - run
     - step
     - on the release 1.2 RTL
   * - ``reset_core``
     - an 8-cycle core reset 0.3 ns into each core cycle from the fourth word of a slot-1 load
       until its ``key_load_ready`` returns (offsets 0 to 55), all four slots reloaded behind it,
       then a read on every slot
     - offsets 5 and 6 lose the slot-3 load: ``noc_rresp 2, expected 0`` on slot-3 reads
   * - ``reset_key``
     - ``key_clk`` at 2 ns and a key reset half a key cycle after the fourth word of loads into
       slots 1 to 3, then a read on every slot; the 200 MHz sweep also reads every slot after
       each new key
     - slot 0 takes the new key: three slot-0 reads return the wrong plaintext (the 200 MHz
       sweep passes there, since at 5 ns the core copies before the reset's first edge)
   * - ``controller``
     - a bad-strobe line read back with a controller error on a beat, and two bad-strobe lines
       of one slice read back interleaved, each must keep poison; a read pass over the whole
       lines alone, count set to match, must clear it
     - ``poison 0 after the pass, expected 1`` for both (the last part passes, as it should)

All twelve runs take about 3.1 s together (2.0 s before), and the workload run that sets the
power figures is unchanged (2,863 cycles). The 2 ns step runs ``key_clk`` above its specified
range, because at 200 MHz the window is too short to show in an RTL simulation. The ECO's bench
patch applies unchanged.

What the new RTL needed in the layout
-------------------------------------

All builds ran the flow at four threads, the release's count.

.. list-table::
   :header-rows: 1
   :widths: 22 34 30 14

   * - check that failed
     - cause
     - fix
     - commit
   * - metal-only stage stopped: no free OR4
     - synthesis of the ECO revision on the new RTL maps two of the change's compares to OR4x1,
       which the bank lacked
     - three OR4x1 in the compare part
     - a4e916d
   * - metal-only stage at -69.9 ps
     - with the OR4 added, one compare AND3 found its nearest free spare in the region part,
       203 um away, and three compare cells theirs 60 um away, because the compare part held
       fewer AND3, AND5, AO32 and NAND2 than the cones use there
     - every master recounted by the settings' rule in the part where the stage uses it (compare
       part 161 cells, region part 308): metal-only stage +10.5 ps, farthest cell 20.5 um
     - a4e916d
   * - flat timing: slice port budget, top share 652.2 ps of 640 at ``u_slice0/res_value[35]``
       (first release build, at 72ad05b)
     - the path into ``u_integrity.result[35]`` had +84.6 ps of slack but took more of the
       period than the slice's budget leaves the top, and nothing in the layout held the top to
       that share
     - the top's layout constraints start every path from a slice's data output at the pin and
       give it 250 ps plus the capture clock's latency (the budget less the slice's register
       clock, its output wire and 10 ps): worst output share 525.4 ps
     - 5347830

The first release build of 72ad05b was stopped by hand once the flat timing check had failed,
since under ``make -k`` that check holds the top's sign-off runs back. The slice's record run had
started and was stopped with it.

Sign-off runs of development builds, each with its own ``--out``, judged the layouts before the
release build:

.. code-block:: text

   a4e916d  mee      size, structure, equiv, rtl, placement, crossings, grid, lvs, electrical,
                     parasitics, slack, corners, clocks, exceptions, constrained, sdc, macros,
                     routing: PASS (drc stopped by hand once the layout changed)
                     func SS setup +46.0 ps, FF hold +15.8 ps
   a4e916d  mee      gatesim 24 of 24, power: PASS
   a4e916d  mee_eco  frozen, slack and the logic checks: PASS, func SS setup +28.4 ps, FF hold +16.0 ps
   5347830  mee_eco  frozen, slack, corners, parasitics, electrical: PASS,
                     func SS setup +19.7 ps, FF hold +15.1 ps
   5347830  mee_eco_all_layer  frozen and the cell goal: eco_cells_added_or_moved=287 (at most 300)

The metal-only stage's own extraction fell from +10.5 ps to +6.7 ps with the new slice-output
constraint, and its sign-off margin from +28.4 to +19.7 ps. Release 1.2's metal-only revision
stood at +11.9 ps and +29.8 ps. The margin that the constraint took went to the slices' budget,
which the top no longer exceeds.

The release 1.3 build
---------------------

A clone of commit 5347830 with an empty build folder ran, with development sign-off runs of
the metal-only revision beside it for its first 16 minutes,

::

   make -k -j 4 release THREADS=4 SIGNOFF_JOBS=7 RELEASE_JOBS=7

from 00:17:26 to 02:55:18 (2 h 38 min), and make ended with exit 0. The session had started at
22:54, so the release started 1 h 23 min into it. The slice's layout and checks repeat release
1.2's exactly (the same netlist, 49,846 cells and the same figures).

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - minutes
     - peak resident memory (GB)
     - verdict
   * - ``mee_slice`` record run
     - 00:19:57
     - 00:46:30
     - 26.6
     - 19.8
     - SIGNOFF PASS, 28 checks
   * - ``mee_slice`` release run
     - 00:46:29
     - 01:11:17
     - 24.8
     - 18.4
     - SIGNOFF PASS, 29 checks
   * - ``mee`` record run
     - 01:11:17
     - 01:58:30
     - 47.2
     - 17.7
     - SIGNOFF PASS, 29 checks
   * - ``mee_eco`` record run (metal-only)
     - 01:11:17
     - 02:04:38
     - 53.4
     - 23.4
     - SIGNOFF PASS, 30 checks
   * - ``mee`` release run
     - 02:04:38
     - 02:45:22
     - 40.7
     - 21.0
     - SIGNOFF PASS, 30 checks
   * - ``mee_eco`` release run
     - 02:04:38
     - 02:53:38
     - 49.0
     - 21.7
     - SIGNOFF PASS, 31 checks

The memory figures add up every process of a run's tree, so shared pages count more than once.
The top-level runs took 10 to 20% longer than in the release 1.2 build, the bench's runs being
about half again as long. The record runs rewrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mee_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mee_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mee: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mee_eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... power_mw=157.7 period_ns=1 setup_slack_ns=0.040645 hold_slack_ns=0.01511 ...   (mee)
   figures: ... power_mw=157.72 ... setup_slack_ns=0.019716 hold_slack_ns=0.01511 ... eco_cells_added_or_moved=0   (mee_eco)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 25.4 ps (TNS 0.0 ps), hold 27.0 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 6.7 ps (TNS 0.0 ps), hold 27.0 ps (TNS 0.0 ps)   (metal-only)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 255.4 ps (TNS 0.0 ps), hold 10.3 ps (TNS 0.0 ps)
   PASS: slice port budgets, top within 6 port groups of signoff/mee_slice.toml in mode func, corner SS
   PASS: mee 6_final: 39996 cells, RVT 34903, LVT 2853, SLVT 2240 (5.6%, limit 35%)
   PASS spares:distance: every cell within 47.6 um of a cluster, at most 60 (rebuffer5577)
   gds_layers: PASS, no cell layer differs

The top's worst setup path at sign-off runs from ``noc_arid[7]`` into
``u_request.u_ar_input.out_data[80]`` (+40.6 ps). The first internal path among the five worst
runs from ``u_tensor_table.int_entry[16]`` into ``u_integrity.queued_entry[63]`` (+43.5 ps),
beside the poison select that the third mend widened. The project's own checks passed on every
layout of the build: floorplan and scan checks (71 of 71 items on the routed top), clock reports
at SS and FF in both modes, flat timing and the slices' port budgets in both modes at SS and FF,
the Vt shares, the four-state checks, the scan shifts, the ECO testbench on the base, and the
hand-off views of both revisions read back.

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures are those of its clean build of 2816532, release 1.3's those of the build
above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - slice: power, setup, hold, IR drop, SLVT, placed cells
     - 33.96 mW, +29.3 ps, +8.9 ps, 0.55%, 13.4%, 49,846
     - the same (the slice is unchanged)
   * - top power, by group (clock, sequential, combinational, macros, leakage)
     - 2.25, 3.55, 3.35, 148.61, 0.55 mW
     - 2.17, 3.56, 3.35, 148.61, 0.56 mW
   * - top power (slices at their own runs' power); metal-only ECO
     - 157.75 mW; 157.77 mW
     - 157.70 mW; 157.72 mW (bar 164.6)
   * - setup: top, metal-only ECO
     - +30.8, +29.8 ps
     - +40.6, +19.7 ps
   * - setup flat: base, metal-only
     - +25.4, +11.9 ps
     - +25.4, +6.7 ps
   * - hold: top, metal-only ECO, flat
     - +15.1, +15.1, +10.3 ps
     - +15.1, +15.1, +10.3 ps
   * - top's worst slice output share (budget 640 ps)
     - within the budget
     - 525.4 ps
   * - latency, throughput
     - 28 and 6 cycles, 4.39 cycles a line
     - 28 and 6 cycles, 4.39 cycles a line
   * - IR drop at the top (VDD, VSS)
     - 1.04%, 1.18%
     - 1.04%, 1.18%
   * - SLVT share at the top
     - 3.4%
     - 5.6%
   * - top: placed cells, synthesized cells, registers
     - 38,982, 21,664, 6,556
     - 39,996, 21,732, 6,597
   * - top spares: clusters and cells, farthest cell; bypass bank
     - 45 and 585, 58.4 um; 448 cells in region and compare parts
     - 47 and 611, 47.6 um; 469 cells
   * - mutants caught at the top (bars 26 of 30, 14 of 20); coverage
     - 26 of 30, 16 of 20; 99.4%, 99.0%
     - 26 of 30, 16 of 20; 99.4%, 99.0%
   * - metal-only ECO: cells added or moved, nets rerouted
     - 0, 800
     - 0, 798
   * - all-layer fallback: cells added (change and repair)
     - 361 (282 and 79), over the 300 goal
     - 287 (274 and 13)
   * - testbench runs together
     - about 2.0 s
     - about 3.1 s
   * - make release
     - 2 h 16 min, exit 0
     - 2 h 38 min, exit 0

The metal-only revision's setup margin at sign-off fell by 10.1 ps and its flat margin by 5.2 ps,
both still positive. The top's SLVT share rose by 2.2 points, within the bar of 35%. No other
margin fell.

CI
--

A clean clone of commit 75e45fb with an empty HOME passed ``.ci/run`` in 12 min 16 s, after the
release build had ended (top 7:49, ECO 4:47, slice 12:13, flow 3:39, side by side), against
release 1.2's 10 min 45 s and the 20-minute aim. The top's part took half a minute more with the
longer bench runs. The slice's part, whose bench did not change, took 1.5 minutes more beside it,
and the cause was not traced. A clean clone of commit 1e1bb9e passed the same way in 12 min
46 s, beside the fallback's sign-off run below.

What stays open or was not checked
----------------------------------

``signoff/pending`` holds one row, the all-layer fallback's record check below. Release 1.2's
rows went: the fallback now meets its cell goal, and the row on release 1.2's start does not
concern a build of this release.

- The all-layer fallback adds 287 cells (274 of the change and 13 for repair) against its goal of
  300, as its stage and sign-off's frozen and goal checks counted in a development build of
  5347830. Its whole sign-off is not part of ``make release``. After the release, with the
  fallback's GDS built by ``make build/mee_eco/6_final.gds``, ``signoff run
  signoff/mee_eco_all_layer.toml`` ran on the release build from 03:16 to 04:07, without
  ``--record`` so that the committed ``runs/signoff.csv`` stayed as the release's record runs
  wrote it. It passed 30 checks, drc, frozen and goals among them
  (``eco_cells_added_or_moved=287``, setup +22.9 ps, hold +12.7 ps, 157.73 mW), and ended
  SIGNOFF FAIL on its record check alone: ``runs/signoff.csv has no row for
  mee_eco_all_layer``. ``make signoff-eco-all-layer``, which passes ``--record``, was not run.
- Four of the top's 30 drawn mutants survive, exactly at the bar of 26, the same four as in
  release 1.2. The testbench notes argue each.
- The held-slot test runs ``key_clk`` at 2 ns, above the specified 200 MHz, because at 5 ns the
  core copies the key before the key reset's first edge. Its 200 MHz companion passes on the
  release 1.2 RTL as well. The testbench accepts the old key or the whole new key for the slot
  being loaded, and on the new RTL every slot took the new key, so the old-key outcome is
  accepted but never seen.
- After a core reset the testbench accepts a slot as unloaded or holding the pending key, since
  the ports cannot show whether the acknowledge had crossed. The core reset sweep therefore sees
  a stale acknowledge only through the key load that it loses.
- The key reset margin (an acknowledge arrives within about 5 ns, against three key cycles) is
  derived in the specification and was not simulated with delays.
- The top's route stage still repairs hold to 12 ps, and the SRAM figures rest on typical-only
  views and the assumed bump map.
