Slice clock tree, routing and views
===================================

We took the slice from its placed database (44,272 cells, 57.8% utilization, worst setup slack
-1.6 ps at SS after placement) through the clock tree, routing, the GDS merge and the three timing
views for the top, with ``make route-slice gds-slice views-slice`` and four threads. Every stage
finished, and the project's own checks of the routed slice pass.

.. image:: 2026-12-25-mee_slice-route.png
   :width: 400

The picture shows the macros over the cells' density in 3 um squares, with the round-key column on
the west edge and the two keystream buffers in the north corners.

SRAM clock pins
---------------

The plan was to take the SRAMs off the clock net before the tree and to hang each on a register
leaf afterwards. We tried that first on a development netlist of the slice with the same macros
(41,462 cells). A 25 fF SRAM clock pin at the end of a leaf's wire broke the clock slew limit on
that leaf, and a separate buffer for each SRAM, fed from the leaf's parent, still left the six
round-key SRAMs on one long net:

.. code-block:: text

   core_clk: 6763 clock network pins, worst slew 74.7 ps at clkbuf_sram_5/A, 13 over the limit

Left on the net, the SRAMs came out among the registers' arrivals (199 to 206 ps, within the
199 to 222 ps of all sinks at SS) with 27 ps edges, so the tree builder keeps them now.

.. list-table::
   :header-rows: 1

   * - SRAM clocks (development netlist)
     - worst clock slew, SS
     - clock pins over 60 ps
     - skew, SS
   * - hung on register leaves after the tree
     - 123.2 ps
     - 311
     - 50.4 ps
   * - own buffer from the nearest leaf's parent
     - 74.7 ps
     - 13
     - 34.2 ps
   * - left on the tree
     - 60.4 ps
     - 1
     - 22.8 ps
   * - left on the tree, tree wires of 40 um at most
     - 50.9 ps
     - 0
     - 17.8 ps

The last row fixed the remaining miss, a gated branch whose net spread over 130 um. The tree
builder's estimate had it inside the 45 ps aim, and routing made it 15 ps slower.

Hold margin
-----------

The first run of the real slice repaired hold to 10 ps past zero and took 5,500 hold buffers. Of
the endpoints under 10 ps before that repair, 2,670 were scan inputs between chain neighbours, and
half of those lay between 8 and 10 ps. We cut the margin to 6 ps, the most by which flat timing
has been seen to read hold inside an ASAP7 block worse than the block alone. The ICGx1 clock gates also
took the next size (see the top's record), which changed the slice little.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - cells after the tree
     - hold buffers (tree + global route)
     - cells routed
     - SLVT
     - setup / hold, extracted
   * - first
     - 10 ps
     - 49,405
     - 4,561 + 973
     - 50,378
     - 11.6%
     - +20.6 / +8.4 ps
   * - second
     - 6 ps
     - 48,597
     - 3,688 + 741
     - 49,338
     - 12.5%
     - +24.3 / +5.9 ps
   * - final (newer placement, ICGx2)
     - 6 ps
     - 48,799
     - 3,391 + 667
     - 49,466
     - 10.8%
     - +32.6 / +7.0 ps

About 400 of the endpoints that need hold repair are fed from input ports, 356 of them by more
than 30 ps. The port budget gives 0 ps of minimum input delay from the registers' mean clock
arrival, so every input register clocked later than the mean is padded.

Results
-------

.. code-block:: text

   6_final: SS setup WNS 0.0 ps, TNS 0.0 ps, hold worst 17.3 ps
   6_final: FF setup WNS 0.0 ps, TNS 0.0 ps, hold worst 7.0 ps
   6_final: 49466 cells, 10.8% SLVT, 0 slew, 0 capacitance, 0 fanout violations
   core_clk: 10871 sinks, insertion 242.1 to 260.1 ps (mean 251.9), skew 18.0 ps
   core_clk: 13204 clock network pins, worst slew 44.2 ps at u_request.g_entry[2].noc_id_q[5]$_DFF_P_/CLK, 0 over the limit
   xcheck: 6 control outputs over 600 cycles, 0 unknown samples

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - clock insertion (registers)
     - 242.1 to 260.1 ps
     - 137.6 to 148.9 ps
   * - clock skew (registers)
     - 18.0 ps
     - 11.3 ps
   * - SRAM clock pins
     - 246.3 to 251.8 ps
     - 141.0 to 145.3 ps
   * - worst clock network slew (limit 60 ps)
     - 44.2 ps
     - 26.0 ps
   * - SLVT share (limit 35%)
     - 10.8%
     -
   * - control outputs unknown after reset
     - none
     -

Global routing left no edge over its adjusted capacity, so no congestion report was written.

Sign-off's placement, macros, grid, antenna, routing, drc and lvs checks pass on this layout (with
``--only``). Their only failing items are the pending rows of these checks, which no longer cover
anything. The router's own checker counts no violation, and the DRC deck judged 36 of the die's 169
windows, where all 18,843 markers lie in rules that stock blocks break too.

Failed or unchecked
-------------------

- The router reports five metal spacing markers on M4, one at each seam of the round-key column,
  where two fakeram_32x46 macros abut (x 1.08 to 7.16 um, y 29.6, 40.8, 52.1, 63.3 and 74.5 um).
  They lie between the macros' own M4 shapes, and sign-off's routing check does not count them,
  but a gap in the column would clear them.
- The views were written in one session a corner from the routed database and its extracted
  parasitics. Their clock tree delay (242 to 260 ps at SS) is what the top balances against.
- Sign-off's timing, power, function and logic checks were not run on this layout. The fakeram
  timing views are typical only, so every figure that involves an SRAM is an estimate.
- Each check was seen failing once: the clock report on the SRAM hookup above, the SLVT share on
  a copy of the database with half of its RVT cells made SLVT (45.1%), and the four-state check on
  a copy of the netlist with the res_valid driver cut (600 unknown samples).
