Slice sign-off, first whole run
===============================

We ran the whole sign-off of the slice (``signoff run signoff/mee_slice.toml -j 6``) on the
RTL of commit 2d9d954 and the layout that ``make gds-slice views-slice`` built from it, after the
bench fixes of both levels. It took 45 minutes beside other runs.

Every check that judges the design passed. The verdict is SIGNOFF FAIL for three reasons: the
mutants check, the record check (``runs/signoff.csv`` has no row yet), and the pending rows that
no longer cover a failure, which we have now removed.

.. code-block:: text

   PASS  coverage     lines 100 % (568 of 568), branches 100 % (265 of 265)
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   drop/VDD  0.84771 % (at most 1), 5.93 mV at u_round_keys.g_part[1].u_bank_b.u_macro
   total     39.3 mW on the run test=workload, mode func, corner TT
   figures: setup_slack_ns=0.02118 hold_slack_ns=0.009205 cell_area_um2=8025.2 power_mw=39.298

.. list-table::
   :header-rows: 1

   * - figure
     - physical run of 2026-12-25
     - this run
   * - setup slack, func SS
     - +26.2 ps
     - +21.2 ps
   * - hold slack, worst corner
     - +4.9 ps
     - +9.2 ps
   * - placed cells, utilization
     - 45,743, 60.3%
     - 47,601, 61.0%
   * - clock latency, skew, worst clock-pin slew
     - 228 ps, 22 ps, 30.7 ps
     - 228 ps, 16 ps, 31.2 ps
   * - static IR drop, VDD / VSS (limit 1.0%)
     - not run
     - 0.85% / 0.81%
   * - power on the workload, TT
     - not run
     - 39.3 mW
   * - gate-level runs (synthesized and final netlists, three random starts and all ones)
     - not run
     - pass
   * - mutants caught
     - not run
     - 21 of 30

The mutant survivors sit in the GF(2^64) multiplier's partial products, the mask store's
clock-gate enables, per-tag state bits and the result port's pad flag. Each needs a bench test
that reaches it at the ports; that work is under way, and the run with ``--record`` follows it.
The SRAM timing and power rest on the fakeram views, which are typical only, so those figures
are estimates.
