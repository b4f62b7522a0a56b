Top sign-off, second whole run: SIGNOFF PASS
============================================

After the first whole run of the top failed on IR drop, V6 spacing in its grid, one slew and one
routing marker, we changed the top's grid, its macro stacking, its layout slew target and the
assumed bump map, rebuilt the top from the floorplan (commit ac95874 for the layout, 9dcff3e for
the bump map), and ran the whole sign-off with ``--record`` (``signoff run signoff/mee.toml
--record -D slice_views=build/mee_slice/views -j 13``) after the slice's passing run. It took
56 minutes and ended in SIGNOFF PASS at every level, and ``runs/signoff.csv`` now holds the top's
figures. The floorplan stage reported the outline:

.. code-block:: text

   floorplan: slice 125.280 x 124.740 um, south strip 3.51 um, north strip 90.99 um (band 6.21 um)
   floorplan: core 517.644 x 219.780 um, die 519.804 x 221.940 um, aspect 2.355

.. image:: 2026-12-26-mee-signoff-pass.png
   :width: 500

Causes and fixes
----------------

- **V6 spacing (42,039 markers).** pdngen's via stacks from the M1 and M2 rails to the M7 straps
  had V6 cuts 66 nm apart, where the deck wants 45 nm between cuts. ``add_pdn_connect`` of the
  stacks now takes a 78 nm cut pitch. The deck then found no V6 marker in any of its windows.
- **IR drop (3.04% and 3.12%, limit 2.0%).** The worst drop was at the edge macros, fed sideways
  from the last bump column over 1.6 um M8 straps every 21.6 um, and VSS had only four bump rows
  with its nearest bump 51 um from the north edge. M8 and M9, which carry no signal, now have
  straps every 10.8 um. The assumed bump map now has five rows of each rail, alternating every
  21.6 um, with every other row of a rail shifted by half the 43.2 um pitch, so both rails have
  bumps within 19 um of each edge; each bump feeds the M9 strap under it over its whole 16 um
  (``scripts/bump_sources.py``, integration notes). The bump density per rail is unchanged for
  VDD and a quarter higher for VSS. The worst drop moved from the edge macros to the slices.
- **Slew (321 ps, limit 320 ps).** The pin was on a net from the south strip to the north strip
  across the slice row, where no repeater can stand. A first rebuild repaired to 290 ps, and a
  run of the physical and timing groups on it (``signoff run signoff/mee.toml --only
  placement,macros,grid,routing,power,ir,electrical,slack,clocks,parasitics``) still failed:

  .. code-block:: text

     fail slew/func/SS: 2 pins over; worst hold15307/A 0.3298 ns (at most 0.32), _28539_/B2 0.3298 ns

  On that net (driven by a BUFx2 over 33 fF) sign-off's timer read 330 ps where the layout's own
  timer read 281 ps on the same wires and libraries, so the layout SDC now repairs to 260 ps.
  That run's grid and routing checks passed; its IR figure (1.09%) left out the slices' power,
  because the slice's GDS had been merged again since the slice's own run, so it judged nothing. That added about 1,800 buffers and resized drivers (34,566 to 36,341 placed
  cells), and the worst slew at SS is now 248.5 ps.
- **Routing marker (M4 spacing at the tensor table).** The two tensor-table macros were stacked
  flush, and the upper one's lowest pin lies 48 nm above its edge, so its wire came too close to
  the lower macro. They now stand one halo (0.54 um) apart, and the router ends with no marker.

.. code-block:: text

   PASS  ir           drop/VDD 1.2059 % (at most 2), 8.44 mV at u_slice3 (456.048, 65.967)
                      drop/VSS 1.3607 % (at most 2), 9.53 mV at u_slice2 (325.296, 65.583)
   PASS  drc          gds/wires 0 missing; deck ran 258 rules on 240 of 1196 windows,
                      243460 markers in 17 rules that stock blocks break too
   PASS  electrical   slew/func/SS 0 pins over; worst load_slew13357/A 0.2485 ns (at most 0.32)
   PASS  routing      0 violations, 0 opens of 38984 signal nets, 0 shorts, 0 nets above M7
   PASS  mutants      all 26 of 30 (at least 26), control 16 of 20 (at least 14)
   PASS  levels       1 of 1
   SIGNOFF PASS mee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - setup slack, worst mode and corner
     - +64.2 ps
     - +66.7 ps
   * - hold slack, worst mode and corner
     - +6.9 ps
     - +12.7 ps
   * - static IR drop VDD / VSS (limit 2.0%)
     - 3.04% / 3.12%
     - 1.21% / 1.36%
   * - worst data slew at SS (limit 320 ps)
     - 321 ps
     - 248.5 ps
   * - router markers, deck markers beyond stock
     - 1, 42,039
     - 0, 0
   * - placed cells, utilization
     - 32,959, 63.2%
     - 36,341, 63.4%
   * - logic cells at every level (the top and four slices), as sign-off counts them
     - 181,180
     - 181,180
   * - placed cells at every level (the top and four slices of 47,601)
     - 223,363
     - 226,745
   * - power on the workload, TT (of it in macros and slices)
     - 185.4 mW (176.6 mW)
     - 185.9 mW (176.6 mW)
   * - clock latency, skew, worst clock-pin slew
     - 398 ps, 34 ps, 33.6 ps
     - 444 ps, 36 ps, 31.1 ps

The project's own checks ran on the same layouts (``make backend-checks``, the floorplan checks
and the scan shift of both levels). All pass:

.. code-block:: text

   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 14.7 ps (TNS 0.0 ps), hold 25.7 ps
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 254.0 ps (TNS 0.0 ps), hold 9.9 ps
   PASS: flat timing of mee, 4 slices, mode shift, corner SS: setup 699.8 ps, hold 25.7 ps
   PASS: flat timing of mee, 4 slices, mode shift, corner FF: setup 858.4 ps, hold 9.9 ps
   core_clk: 6457 sinks, insertion 447.1 to 484.7 ps (mean 473.0), skew 37.6 ps   (top, SS)
   core_clk: 10963 sinks, insertion 240.3 to 259.8 ps (mean 250.0), skew 19.5 ps (slice, SS)
   PASS: mee 6_final: 36341 cells, RVT 32348, LVT 2396, SLVT 1597 (4.4%, limit 35%)
   PASS: mee_slice 6_final: 47601 cells, RVT 31547, LVT 10913, SLVT 5141 (10.8%, limit 35%)
   xcheck: 17 control outputs over 600 cycles, 0 unknown samples   (mee; 6 for mee_slice)
   scan shift: 152 chains of 135 to 343 flops shifted 407 cycles  (mee)
   scan shift: 32 chains of 342 to 343 flops shifted 407 cycles   (mee_slice)
   floorplan checks: 51 and 59 passed (mee), 41 and 48 passed (mee_slice), none failed

The scan shift of the top failed first (2,185 mismatches): its script still put the slices'
chains from top chain 16, as in an earlier plan with 16 top chains, and so overwrote eight of the
24 top chains. The script now takes the first slice chain from the top's stitching report and
stops on an overlap (commit a432ae1).

What is left
------------

- Flat setup at SS is 14.7 ps, against 66.7 ps when the top is timed on the slices' views: the
  slices' own worst paths (+21.2 ps alone) lose a few ps inside the hierarchy.
- The drop figures rest on the assumed bump map and on the specification's macro powers, and the
  SRAM timing and power on the fakeram views, which are typical only.
- At a release, only the design's own bench counts for the slice's mutants (25 of 30), so a
  release run would fail there.
