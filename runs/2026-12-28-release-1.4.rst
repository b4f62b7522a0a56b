Release 1.4: both resets from a random start state
==================================================

Release 1.4 mends one defect of release 1.3 in the top's key load and keeps every target of
release 1.3. With both resets asserted together at their minimum lengths and ``key_clk`` slow
enough that its first edge comes after the core reset has ended, the core could copy a request
older than the key reset, such as a start state's, and mark a slot loaded with a key that nobody
loaded. The slice's RTL is unchanged, so its layout is release 1.2's. The top was laid out again
and needed a bank recount for the ECO.

Outcome: one clean build of commit bf89a84 gave SIGNOFF PASS with ``--record`` and a passing
release run for ``mee_slice``, ``mee`` and ``mee_eco`` (metal-only), at 157.72 mW at the top,
+45.3 ps of setup and +15.8 ps of hold.The all-layer fallback,
signed off with ``--record`` in the same build, passed at 270 cells added (goal 300), +23.1 ps
and +15.8 ps, so ``signoff/pending`` is empty.

.. image:: 2026-12-28-release-1.4-mee-units.png
   :width: 600

.. image:: 2026-12-28-release-1.4-mee_eco_metal-units.png
   :width: 600

The unit pictures of the release build: the routed top and the metal-only ECO revision with the
spares in use in their own colour. The slice's is release 1.2's.

The defect
----------

The key reset clears the key side's request only on the first ``key_clk`` edge after the pin
falls, while a core reset of 8 cycles ends about 10 ns after the pin. At 50 MHz, with the key
edge more than about 8 ns after the assertion, the core's request synchronizer still showed the
request when the core left reset. Release 1.3's core reset kept the acknowledge only when it was
already high, so with the acknowledge low the core copied ``held_key`` and ``held_slot`` and
installed them once the tables were initialized. The acknowledge of that copy also held
``key_load_ready`` low until the install, ten key cycles late at 50 MHz. A random start state
can hold the request high and the acknowledge low, and in sign-off's gate-level simulation of
the release 1.3 netlists two of the four start states led to such a copy. Through the ports the same state follows a key load whose
fourth word is taken just before both resets.

The mend (``rtl/top/mee_key_load.sv``): a core reset loads the acknowledge with the synchronized
request in every cycle of the reset. A request that the core sees during its reset is answered
without a copy, and the acknowledge falls once the request is seen low, so the core copies only
a request that rises after its reset has ended. The cases that release 1.3 mended keep their
behaviour: an acknowledge that is high stays high while the request is seen, so one request is
never copied twice. The minimum reset lengths and the ``key_clk`` range are unchanged. The
specification (Handshake, Minimum reset lengths, Reset of one domain, Register reset policy)
and the integration notes (Root of trust) state the rule. A key whose fourth word is taken
more than two core cycles before ``core_rst_n`` is released is now dropped, where release 1.3
installed it once the tables were initialized.

Tests
-----

The testbench gained one step in each of two runs (the bench has twelve runs, its limit). The
existing steps and their checks are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - run
     - step
     - on the release 1.3 RTL
   * - ``reset_both``
     - ``key_clk`` at 50 MHz, both resets at their minimum lengths asserted 0.3, 7 and 14 ns
       after the edge that takes the fourth word of a slot-2 load; ``key_load_ready`` must rise
       on the third ``key_clk`` edge after ``key_rst_n`` ends, and once the ports open a read on
       each slot must get SLVERR without reaching the controller
     - the 0.3 ns phase fails: ``key_load_ready rose on key_clk edge 13 after key_rst_n ended,
       expected edge 3``, and the slot-2 read reaches the controller and gets OKAY
   * - ``reset_key``
     - a power-up with both resets at their minimum lengths asserted at 0.2 ns, before the first
       edge of either clock, with ``key_clk`` at 50 MHz and its first edge at 13.87 ns, then the
       same two checks
     - passes in the RTL simulation, which starts from zeros; in gate-level simulation of the
       release 1.3 netlists it fails from two of the four start states (``key_load_ready rose on
       key_clk edge 14``, a read of the loaded slot forwarded)

The gate-level result comes from sign-off's gatesim check run with the new testbench on the
release 1.3 build of 5347830: 20 of 24 items passed, and the four that failed are the two runs
above on the synthesized and on the final netlist (``reset_both`` from every start,
``reset_key`` from the third random start and from all ones). With the new RTL all 24 pass.

All twelve runs take about 5 s together in the RTL simulation (3.1 s before), and the workload
run that sets the power figures is unchanged. ``reset_key`` grew from 11,191 to 11,613 cycles
and ``reset_both`` from 9,087 to 10,333. The drawn mutants and their survivors are release
1.3's (26 of 30, 16 of 20). The ECO's bench patch applies unchanged.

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
   * - metal-only stage at -146.4 ps, flat timing of the metal-only revision failed
     - synthesis of the ECO revision on the new RTL maps two of the change's compares to AND4x1,
       which the compare part lacked; they went to region spares 196 um away, and the match
       gates that read them followed (an AO32 79 um and an AND2 90 um from their places), so the
       worst path crossed the die twice
     - every master recounted by the settings' rule in the part where the stage uses it: compare
       part 164 cells (AND4x1 R 3 added), region part 316 (AND2x2 L, AND3x1 R, AND3x2 R,
       INVx2 L and NOR2x1 R): metal-only stage +18.6 ps, farthest cell 20.8 um
     - 625eaf0
   * - all-layer frozen check: except list differs
     - the new base's netlist names the change's registers and removed gates differently
     - ``make eco-frozen`` rewrote the list (4 new registers, 14 removed gates)
     - 625eaf0

Synthesis of the new RTL gave 21,557 cells at the top (release 1.3: 21,732), since the one-line
change shifts the mapping of the whole top. Sign-off runs of development builds, each with its
own ``--out``, judged the layouts before the release build:

.. code-block:: text

   625eaf0  mee      size, structure, equiv, rtl, placement, grid, lvs, parasitics, electrical,
                     slack, corners, crossings, power, clocks, constrained, exceptions, sdc,
                     macros, ir, routing: PASS (drc and the bench checks left out, so
                     levels and goals had no bench figures to judge)
                     func SS setup +45.3 ps, FF hold +15.8 ps
   625eaf0  mee_eco  the same checks and frozen: PASS, func SS setup +32.3 ps, FF hold +15.8 ps
   bf89a84  mee      bench, coverage, gatesim 24 of 24, mutants 26 of 30 and 16 of 20: PASS
   5347830  mee      gatesim with the new testbench: 20 of 24 (the release 1.3 netlists)

The release 1.4 build
---------------------

A clone of commit bf89a84 with an empty build folder ran, with a gate-level simulation of the
release 1.3 netlists beside it for its first 15 minutes,

::

   make -k -j 4 release signoff-eco-all-layer THREADS=4 SIGNOFF_JOBS=7 RELEASE_JOBS=7

from 06:04:08 to 09:27:10 (3 h 23 min), and make ended with exit 0. The session had started at 05:20,
so the release started 44 minutes into it. The slice's layout and checks repeat release 1.2's
exactly (the same netlist, 49,846 cells and the same figures).

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - minutes
     - peak resident memory (GB)
     - verdict
   * - ``mee_slice`` record run
     - 06:07:08
     - 06:30:36
     - 23.5
     - 20.5
     - SIGNOFF PASS, 28 checks
   * - ``mee_slice`` release run
     - 06:30:34
     - 06:53:16
     - 22.7
     - 17.2
     - SIGNOFF PASS, 29 checks
   * - ``mee`` record run
     - 06:53:16
     - 07:37:32
     - 44.3
     - 19.9
     - SIGNOFF PASS, 29 checks
   * - ``mee_eco`` record run (metal-only)
     - 06:53:16
     - 07:45:31
     - 52.3
     - 22.8
     - SIGNOFF PASS, 30 checks
   * - ``mee`` release run
     - 07:45:29
     - 08:34:45
     - 49.3
     - 17.9
     - SIGNOFF PASS, 30 checks
   * - ``mee_eco`` release run
     - 07:45:29
     - 08:39:49
     - 54.3
     - 23.0
     - SIGNOFF PASS, 31 checks
   * - ``mee_eco_all_layer`` record run
     - 08:39:49
     - 09:27:11
     - 47.4
     - 23.1
     - SIGNOFF PASS, 30 checks

The memory figures add up every process of a run's tree, so shared pages count more than once.
The record runs rewrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mee_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mee_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mee: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mee_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mee_eco_all_layer: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... synth_cells=21752 ... power_mw=157.75 ... setup_slack_ns=0.023117 hold_slack_ns=0.015833 ... eco_cells_added_or_moved=270   (mee_eco_all_layer)
   figures: ... synth_cells=21557 ... power_mw=157.72 period_ns=1 setup_slack_ns=0.045345 hold_slack_ns=0.015833 ...   (mee)
   figures: ... synth_cells=21752 ... power_mw=157.74 ... setup_slack_ns=0.03226 hold_slack_ns=0.015833 ... eco_cells_added_or_moved=0   (mee_eco)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 25.4 ps (TNS 0.0 ps), hold 27.0 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 18.6 ps (TNS 0.0 ps), hold 27.0 ps (TNS 0.0 ps)   (metal-only)
   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 3.5 ps (TNS 0.0 ps), hold 27.0 ps (TNS 0.0 ps)   (all-layer)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 239.2 ps (TNS 0.0 ps), hold 10.3 ps (TNS 0.0 ps)
   ports: * output setup share 543.6 ps (54.4% of the period) at u_slice0/res_value[56], budget 640.0 ps
   PASS: mee 6_final: 39513 cells, RVT 35317, LVT 3231, SLVT 965 (2.4%, limit 35%)
   PASS spares:distance: every cell within 58.4 um of a cluster, at most 60 (rebuffer5576)
   gds_layers: PASS, no cell layer differs

The top's worst setup path at sign-off runs from ``noc_awaddr[14]`` into
``u_request.u_aw_input.skid_data[0]`` (+45.3 ps), and the metal-only revision's from
``u_request.u_aw_input.out_data[6]`` into the clock gate of the NoC W path (+32.3 ps), among the
AW input registers that the bypass's compares read. The flat timing's worst setup path stays
inside a slice (+25.4 ps), as in release 1.3. The project's own checks passed on every layout of
the build: floorplan and scan checks, clock reports at SS and FF in both modes, flat timing and
the slices' port budgets in both modes at SS and FF, the Vt shares, the four-state checks, the
scan shifts, the ECO testbench on the base, and the hand-off views of both revisions read back.

Release 1.4 against release 1.3
-------------------------------

Release 1.3's figures are those of its clean build of 5347830, release 1.4's those of the build
above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - slice: power, setup, hold, IR drop, SLVT, placed cells
     - 33.96 mW, +29.3 ps, +8.9 ps, 0.55%, 13.4%, 49,846
     - the same (the slice is unchanged)
   * - top power, by group (clock, sequential, combinational, macros, leakage)
     - 2.17, 3.56, 3.35, 148.61, 0.56 mW
     - 2.24, 3.56, 3.32, 148.61, 0.54 mW
   * - top power (slices at their own runs' power); metal-only ECO
     - 157.70 mW; 157.72 mW
     - 157.72 mW; 157.74 mW
   * - top setup and hold at sign-off; metal-only ECO
     - +40.6 and +15.1 ps; +19.7 and +15.1 ps
     - +45.3 and +15.8 ps; +32.3 and +15.8 ps
   * - flat setup: base, metal-only, all-layer; flat hold
     - +25.4, +6.7, +9.9 ps; +10.3 ps
     - +25.4, +18.6, +3.5 ps; +10.3 ps
   * - top cells: synthesized, placed, SLVT share
     - 21,732; 39,996; 5.6%
     - 21,557; 39,513; 2.4%
   * - top spares: clusters, general cells, farthest cell, bypass bank
     - 47, 611 (1.58%), 47.6 um, 469 cells
     - 44, 572 (1.49%), 58.4 um, 480 cells
   * - metal-only ECO: cells added or moved, nets rerouted, stage's own setup
     - 0, 798, +6.7 ps
     - 0, 776, +18.6 ps
   * - all-layer fallback: cells added
     - 287 (274 and 13)
     - 270 (269 and 1)
   * - IR drop at the top (VDD, VSS)
     - 1.04%, 1.18%
     - 1.04%, 1.18%
   * - testbench: cycles a line, latencies, coverage, mutants
     - 4.39, 28 and 6, 99.4% and 99.0%, 26 of 30 and 16 of 20
     - the same

What was not checked
--------------------

- The power-up step in the RTL simulation starts from zeros and passes on either RTL. Its
  failure on release 1.3 was seen only in the gate-level simulation of sign-off's start states.
- The derivation of the key-reset margin in the specification is not simulated with delays.
- The all-layer fallback's flat timing, the project's own check, passed at +3.5 ps, the build's
  smallest margin, against +23.1 ps in its sign-off on the slices' views.
