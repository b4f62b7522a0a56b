Top sign-off, first whole run
=============================

We ran the whole sign-off of the top (``signoff run signoff/mee.toml -j 4 -D
slice_views=build/mee_slice/views``) on the RTL of commit 2d9d954, the top's routed layout of
the same commit, and the slice views of the slice's first whole run. It took 108 minutes beside
other runs, most of it in the deck checks and the mutants.

The functional, logic and timing checks of the design passed: bench, coverage (100% of 1,361
lines, 99.7% of 595 branches), the gate-level runs, equivalence, the RTL check, structure,
crossings, setup and hold in both modes at SS, TT and FF, clocks and port skew. What failed:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught
   fail drop/VDD: 3.0423 % (at most 2), 21.3 mV at u_integrity.u_mac_bank1.u_macro (510.364, 178.752)
   fail drop/VSS: 3.1197 % (at most 2), 21.8 mV at u_tensor_table.u_bank0.u_macro (9.44, 199.632)
   fail slew/func/SS: 1 pins over; worst load_slew12165/A 0.3212 ns (at most 0.32)
   fail rules/Metal_Spacing/M4: 1 ... _07788_ and inst:u_tensor_table.u_bank1.u_macro at 17.788 178.872 um
   fail gds/wires: 7848 wires, vias or pins of the database are missing from the GDS
   fail rule/V6.S.1-2-3: 42039 of 'Min. spacing between V6 : 45nm' at (218.88, 163.62) ...
   fail mee_slice: build/signoff/mee_slice/report.json says FAIL

Diagnosis and what followed
---------------------------

- **GDS wires.** The slice's GDS carried via cells under the names that the top's DEF reader also
  gives its own vias, with other geometry, and the merge overwrote the top's. The merge now
  prefixes a block's via cells with the block's name. LVS on a rebuilt top layout then passed
  (``gds/wires`` clean, 7 of 7 items).
- **Slew.** One repair buffer input on a net crossing the slice row, where no buffer can stand,
  is 1.2 ps over at SS. A 10% slew margin in the repair on global routes made it worse in the
  rebuilt layout (386 ps), so that change was taken back; the item is pending.
- **IR drop.** The worst drop sits at the fakeram macros on the west and east edges. Their M4
  supply pins reach M7 through the macro grids' M5 and M6 straps, and the assumed bumps are on
  a 43.2 um grid; the macro grids and the edge bumps need work. Pending.
- **V6 spacing.** The via stacks from the rails to the M7 straps were built without a cut
  pitch. Pending.
- **Mutants.** Bench tests added since caught one more (26 of 30), which meets the bar.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +64.2 ps
   * - hold slack, worst mode and corner
     - +6.9 ps
   * - clock latency, skew, worst clock-pin slew
     - 398 ps, 34 ps, 33.6 ps
   * - placed cells, utilization
     - 32,959, 63.2%
   * - cells at every level (the top and four slices)
     - 181,180
   * - power on the workload, TT (of it in macros)
     - 185.4 mW (176.6 mW)
   * - static IR drop VDD / VSS (limit 2.0%)
     - 3.04% / 3.12%
   * - router markers, deck markers beyond stock
     - 1, 42,039 (V6 spacing)

The macro figures rest on the fakeram views and on the macro powers of the specification, so the
power and the drop are estimates.
