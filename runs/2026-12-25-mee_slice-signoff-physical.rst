Slice sign-off, physical groups
===============================

We ran the sign-off command on the routed slice with only the logic, timing, layout and decks
groups (``signoff run signoff/mee_slice.toml --only logic,timing,layout,decks -j 4``), at commit
365df51 with the layout that ``make gds-slice views-slice`` built from it. The function group was
left out because the top-level testbench still fails its workload run, and the power and IR checks,
which run that workload on the final netlist, could not give a figure for the same reason.

Every check that ran passed its items, apart from one electrical item and the pending-list rows,
which no longer cover a failure and must be removed:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: bq_valid, rk_valid,
        rq_valid, xf_valid
   error run: the workload test=workload fails on the final netlist: BENCH FAIL ...
        5.692 cycles per line in steady state, bound 5.0
   figures: synth_cells=38994 core_area_um2=14920 cell_area_um2=7811.7 setup_slack_ns=0.02615
        hold_slack_ns=0.004871

The worst setup path runs from a round lane's state register into the keystream output register,
and the worst hold path is a scan input between chain neighbours at FF.

Fix
---

The placement stage now buffers every port before global placement (``buffer_ports``), because the
repair left the four valid inputs driving logic straight from their pins. The workload's throughput
is being fixed in the RTL; the power and IR figures wait for it.

.. list-table::
   :header-rows: 1

   * - figure (slow corner SS, fast FF)
     - value
   * - setup slack, func SS / TT / FF
     - +26.2 / +295.9 / +383.5 ps
   * - hold slack, func SS / TT / FF
     - +23.0 / +12.9 / +4.9 ps
   * - clock latency, skew, worst clock-pin slew
     - 228 ps, 22 ps, 30.7 ps
   * - placed cells, cell area, utilization
     - 45,743, 7,812 um2, 60.3%
   * - router violations, DRC markers beyond stock
     - 0, 0 (17,230 stock markers)
   * - wire length (M2 to M6)
     - 296,265 um

Not run: bench, coverage, mutants, gatesim, power and IR. The SRAM timing rests on the fakeram
views, which are typical only, so every path through a macro is an estimate.
