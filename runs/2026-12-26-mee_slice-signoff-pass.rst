Slice sign-off, second whole run: SIGNOFF PASS
==============================================

We ran the whole sign-off of the slice with ``--record`` (``signoff run signoff/mee_slice.toml
--record -j 12``) on commit c68dbe5. The layout is the one of the first whole run: the slice's
flow files have not changed in content since, and its placement, rebuilt on the way to the top's
new grid, gave a database equal to the old one, so the clock tree and routing were not redone.
The GDS was merged again with the fixed merge script. The floorplan stages of that rebuild
reported the slice's outline and starting utilization:

.. code-block:: text

   macros: starting utilization 55.9% (cells 7254.5, taps 52.0, macros 1130.9 um2 over 15092.0 um2)
   figures: die 125.28 x 124.74 um, core 123.12 x 122.58 um The run took 47 minutes and ended in
SIGNOFF PASS, and ``runs/signoff.csv`` now holds the slice's figures.

.. image:: 2026-12-26-mee_slice-signoff-pass.png
   :width: 300

Cause and fix
-------------

The first whole run failed only on mutants (25 of 30 with the bench fixes, bar 26). The slice's
sign-off drew its mutants in all four slices alike and tested them with the top's bench, which
sees a line's hash only through poison. A fault in the GF(2^64) multiplier or its reduction then
hashes a pass's writes and reads alike, and ``res_pad`` is not read by the top. We added
``tb/mee_slice_tb.sv``, a bench at the slice's ports that checks every result value against its
own GF(2^64) model and every keystream beat against its own AES, as the slice's
``[[extra_bench]]``. Its two runs take about 9 seconds together.

.. code-block:: text

   PASS  coverage     lines 100 % (568 of 568), branches 100 % (265 of 265)
   PASS  mutants      all: 96.667 % (at least 85), 29 of 30 caught
                      control: 100 % (at least 70), 20 of 20 caught
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  ir           drop/VDD 0.84771 % (at most 1), drop/VSS 0.811 % (at most 1)
   PASS  drc          0 markers beyond the 10 rules that stock blocks break
   SIGNOFF PASS mee_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - mutants caught, all / control logic
     - 21 of 30 / 18 of 20 (25 of 30 with later tests in the top's bench)
     - 29 of 30 / 20 of 20
   * - setup slack, func SS
     - +21.2 ps
     - +21.2 ps
   * - hold slack, worst corner (FF)
     - +9.2 ps
     - +9.2 ps
   * - static IR drop, VDD / VSS (limit 1.0%)
     - 0.85% / 0.81%
     - 0.85% / 0.81%
   * - power on the workload, TT
     - 39.3 mW
     - 39.3 mW
   * - placed cells, utilization
     - 47,601, 61.0%
     - 47,601, 61.0%

What is left
------------

- The survivor is the scan-enable pin of one clock gate stuck at 0. No functional run raises that
  pin, since ``scan_mode`` is an RTL port that the bench holds at 0.
- At a release, only the design's own bench counts for mutants, and it catches 25 of 30 (83.3%).
  A release run of the slice would fail there until the top's bench reaches the hash values or
  the slice's own bench becomes the design's bench.
- The fakeram views are typical only, so SRAM timing, power and drop are estimates.
