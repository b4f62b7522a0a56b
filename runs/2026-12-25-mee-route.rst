Top clock tree and routing
==========================

We took the top from its placed database through the clock tree, routing and the GDS merge, with
the four slices by the views of their routed layout (the slice's record of the same day). The top
reaches GDS, but it is not closed: two groups of setup paths miss at SS, and four control outputs
are unknown after reset.

.. image:: 2026-12-25-mee-route.png
   :width: 400

The slices stand in one row along the south edge. The density map shows the top's logic in the
middle of the north strip, with the tensor-table and MAC-table macros at the west and east edges.

Buffers over the slices
-----------------------

In the first run, repair on the global routes added 11,245 buffers in 10,145 nets, although only
four nets broke a slew limit. The repair buffers nets that run into or over hardened blocks against
crosstalk, which no limit of ours asks for. The layout tool has a switch of its own for this, which
belongs in the route stage's hook under tools/. With it the same repair added 118 buffers.

Clock tree
----------

The tree balances each slice's pin against the registers by the slice view's clock tree delay, so
the top's registers sit at about 460 ps at SS and the slice pins at about 230 ps. Flat timing, with
the slices' own trees in their routed netlists, shows the balance:

.. code-block:: text

   core_clk at mee: 6050 registers, 443.5 to 477.6 ps (mean 457.6)
   core_clk at u_slice0: 10879 registers, 457.0 to 475.0 ps (mean 466.8)
   core_clk at u_slice1: 10879 registers, 453.5 to 471.5 ps (mean 463.3)
   core_clk at u_slice2: 10879 registers, 458.3 to 476.2 ps (mean 468.0)
   core_clk at u_slice3: 10879 registers, 464.6 to 482.6 ps (mean 474.4)

With tree wires of 40 um at most, as in the slice, ten buffers stood between the root and the far
slices and the top's registers came at 507 ps. At 80 um two trunk pins reached 61 ps at SS, so the
top allows 60 um. The ICGx1 gates of the RTL gave 61 ps edges into their branches on their own, so
every gate takes ICGx2 before the tree.

.. list-table::
   :header-rows: 1

   * - run
     - tree wire
     - cells after tree / global route / routed
     - insertion, SS (mean)
     - skew, SS
     - worst clock slew, SS
     - setup WNS, SS
   * - first
     - 40 um
     - 31,904 / 42,829 / 43,293
     - 486.4 to 523.6 ps (507.3)
     - 37.3 ps
     - 57.5 ps
     - -142.3 ps
   * - crosstalk buffering off
     - 40 um
     - 31,904 / 35,071 / 35,523
     -
     -
     -
     - -129.3 ps
   * - ICGx2
     - 80 um
     - 33,180 / 38,000 / 39,076
     - 449.0 to 482.5 ps (464.3)
     - 33.5 ps
     - 61.1 ps (2 over)
     - -44.6 ps
   * - final
     - 60 um
     - 33,393 / 38,519 / 39,093
     - 443.5 to 477.6 ps (457.6)
     - 34.1 ps
     - 54.9 ps
     - -36.1 ps

The last two rows time the final slice views, the first two an earlier route of the slice. The slew
limit is sign-off's 60 ps, held at SS.

Results
-------

.. code-block:: text

   6_final: SS setup WNS -36.1 ps, TNS -4322.0 ps, hold worst 19.0 ps
   6_final: FF setup WNS 0.0 ps, TNS 0.0 ps, hold worst 11.7 ps
   6_final: 39093 cells, 13.7% SLVT, 0 slew, 0 capacitance, 0 fanout violations
   core_clk: 4 mee_slice clock pins, arrival 222.3 to 235.6 ps
   FAIL: flat timing of mee, 4 slices, mode func, corner SS: setup -27.7 ps (TNS -516.2 ps), hold 19.0 ps (TNS 0.0 ps)
   xcheck: 17 control outputs over 600 cycles, 2400 unknown samples

.. list-table::
   :header-rows: 1

   * - flat timing, top and four routed slices
     - setup
     - hold
   * - func, SS
     - -27.7 ps (TNS -516.2 ps)
     - 19.0 ps
   * - func, FF
     - 234.8 ps
     - 7.7 ps
   * - shift, SS
     - 638.5 ps
     - 19.0 ps
   * - shift, FF
     - 800.2 ps
     - 7.7 ps

The clock report passes in both modes at SS and FF (worst slew 54.9 ps at SS, key_clk skew 2.6 ps),
and the SLVT share is 13.7%.

Failed or unchecked
-------------------

- Setup at SS, functional: the round-key expansion (``u_key_expand.rk_data`` to itself) misses by up
  to 27.7 ps, the same in flat timing and at the top alone. Its worst cone is 870 ps of logic behind
  a 93 ps clock-to-output, which with setup time and uncertainty misses the period by about 18 ps
  with ideal clocks, and clock skew adds 10 ps. An earlier route of the same netlist missed by
  0.3 ps. Post-route repair did not close it, so the cone needs to be shorter.
- Setup at SS, layout constraints only: scan_en misses by up to 36 ps into the slices and the key
  load registers. The layout constraints time scan_en at 1 GHz from a 400 ps input delay, while the
  slice view asks over 150 ps of setup at its scan_en pin. Neither sign-off mode times scan_en,
  which both hold constant.
- Four-state check: mc_wlast, noc_rlast, noc_bresp and noc_rresp are unknown in every one of the
  600 cycles after reset. Their output registers have no reset, and they load only with a transfer.
- Global routing left 4,673 gcell edges over their adjusted capacity, nearly all horizontal and in
  the band just above the slices' north edges (y 130 to 170 um, x 100 to 400 um), where the slice
  buses run. Every edge still had free tracks, and detailed routing closed.
- The router leaves one metal spacing marker on M4 at the pins of ``u_tensor_table.u_bank1.u_macro``
  (17.78, 180.48 um).
- Sign-off was not run on this layout. Figures that involve an SRAM or a slice view are estimates.
- The figures above come from the top's constraints as they stood before the scan ports' input
  and output delays were reworked. A later route with the reworked constraints misses setup by
  1.5 ns on paths from the slices' scan outputs to the top's, and is not analysed here.
