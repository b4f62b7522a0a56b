ECO stage on the base's routed database
=======================================

The functional ECO adds the bypass at the tensor-table read data that the specification
describes ("Completion of a write pass"): a lookup that matches a table write still in flight,
in the table write register or in the integrity unit's update register, takes that write's
version, line count and poison bit. Its RTL is the patch ``eco/01_tensor_table_bypass.patch``,
which ``make eco-sources`` applies to a copy of the base RTL. The base RTL, testbench and scripts
are unchanged, and ``make`` still rebuilds the base database bit for bit (the top's
``6_final.def`` of a clean rebuild equals the signed-off one).

How the stage works
-------------------

No tool computes a functional patch, so the stage is written in two steps.

#. ``scripts/eco_cones.py`` reads the base's synthesized netlist, from which the layout
   started, and the netlist that the same synthesis script makes of the patched RTL. Synthesis
   restructures logic far from the change (a first structural comparison flagged 4,639 changed
   sinks), so the two are compared by function: every register, clock gate, macro and port output
   takes the same random words in both netlists (11 segments of 1,024 bits at densities from
   1/256 to 255/256, and three in which all leaves share one word, so that compares between
   registers also match), and each gate's word follows from its Liberty function. A register,
   clock gate or macro input whose word differs is a changed sink. Its cone is copied from the
   changed netlist, except where a net of the same word exists in the base netlist and in the
   layout, which is reused. Equal words are only likely to be equal functions; sign-off's
   equivalence of the final netlist with the patched RTL is the proof.
#. ``flow/eco.tcl`` opens the base's ``6_final.odb``, finds the gates that fed the changed
   inputs, adds the copied gates and the new registers, rewires the changed inputs and sweeps the
   old gates that no longer drive anything. New registers take the scan twin of their cell, join
   the clock leaf of the nearest register that synthesis clocks alike, and enter that register's
   scan chain right behind it. A reference to a distant driver taps the net of its buffer tree
   that comes nearest the ECO region. The region's partial blockage is taken off, because the
   legalizer keeps every cell off a blockage, partial or not. Only new cells may move
   (every base cell is locked during legalization), and only new cells may be sized or buffered
   (every base cell is ``dont_touch`` during repair). Nets whose pins changed lose their wires
   and are routed again incrementally, then fill, extraction and the reports follow.

The compares that feed the new registers stand beside the registers that they compare, in the
request unit's and integrity unit's area, and the registers beside them: the lookup's tensor
arrives late in its cycle, and a registered match has the whole next cycle to reach the data
selects in the ECO region. With every new cell in the region the compare paths missed by up to
94 ps at the stage's first routing.

Size
----

.. list-table:: Cells that the ECO adds, as sign-off's frozen check counts them
   :header-rows: 1
   :widths: 46 18 36

   * - attempt
     - cells added
     - what limited it
   * - cones copied as synthesized, all in the ECO region, repaired on the placement's estimate
     - 548
     - 160 repair buffers on wires from the request unit, 160 um away
   * - compares beside their inputs
     - 425
     - 388 gates: three inverters a bit on flop outputs that only have QN
   * - the write data as the bank sees it, ``entry_open`` from each source's own line count
     - 421
     - the 48-bit version and 14-bit line count selected from three sources
   * - compares on both request candidates ahead of the late choice, repair on extracted wires,
       hold repaired only where it fails
     - 376
     - 324 gates and 4 flops, 48 repair cells
   * - the macro data as the base selects it kept as a net of its own, which the change then
       takes from the layout
     - 354
     - 294 gates and 4 flops, 56 repair cells; an inverter for each forwarded bit of the
       integrity update register, whose flops have only QN

The requirements' estimate of about 100 gates and three flops holds for the select alone. The
bypass selects 49 used bits of the entry from the macro, the table write register and the
integrity update register, and the registers of both write sources have only QN outputs, so
synthesis spends an inverter on most forwarded bits. Two banks can be read for lookups in one
cycle while only one goes ahead, so each match is registered per bank: four flops.

The release run
---------------

In the release run (record "Release 1.0 run") the stage took the base's routed top as built in
that run and gave:

.. code-block:: text

   eco_cones: 51 changed sinks, 4 new registers, 294 new gates, 196 layout nets reused
   eco: base setup 54.3 ps, hold 11.1 ps
   eco: 83 compare gates placed beside their inputs
   eco: u_tensor_table.lookup_forward[0]$_SDFF_PP0_ on chain 3 behind u_request.stage2\[93\]$_DFF_P_, clock net clknet_leaf_81_core_clk
   eco: 298 cells added, 20 removed
   eco: routed setup -6.8 ps, hold 11.1 ps
   eco: repaired setup 10.8 ps, hold 11.1 ps
   eco: repair added 56 cells
   6_final: 36675 cells, 4.4% SLVT, 0 slew, 0 capacitance, 0 fanout violations

.. list-table:: Base and ECO revision in the stage's own timing (extracted, SS setup and FF hold)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - ECO
     - change
   * - cells of the top (fill and taps aside)
     - 36,341
     - 36,675
     - +354 added, 20 removed
   * - worst setup slack
     - +54.3 ps
     - +10.8 ps
     - on the bypass
   * - worst hold slack
     - +11.1 ps
     - +11.1 ps
     - none
   * - nets rerouted (sign-off's count)
     - -
     - 834
     -

The ECO revision's routed top, every cell coloured by its unit (``scripts/unit_picture.py``,
``make pictures``): 211 of the 294 new gates stand in the ECO region beside the tensor table
(TT0, TT1), and the compares with their four registers beside the request and integrity units'
registers in the middle of the north strip.

.. image:: 2026-12-26-release-mee_eco-units.png
   :width: 700

The worst setup paths through the bypass at SS, from ``reports/eco_bypass_setup.rpt``:

.. code-block:: text

   u_tensor_table.init_busy  ->  u_tensor_table.entry_version_max   +10.75 ps
   u_tensor_table.init_busy  ->  u_tensor_table.entry[56]           +157.44 ps
   u_tensor_table.init_busy  ->  u_tensor_table.entry[1]            +161.20 ps
   u_request.stage2[44]      ->  u_tensor_table.entry_open          +177.15 ps

The worst runs from the initialization flag through the write data as the bank sees it and the
AND of the 48 version bits. The worst hold path that starts at a new register is the scan link
from ``lookup_update_forward[0]`` to its chain successor (+35.8 ps at SS). Every new register
joined an existing clock leaf (no clock buffer was added) and an existing chain, which the scan
shift simulation of the ECO's routed netlist shifts through.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/mee_eco.toml --record`` on that layout ended in SIGNOFF FAIL, with one
failure and one open item:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 1150 s
   PASS  rtl          6 of 6 items passed, 1179 s
   FAIL  mutants      1 of 2 items passed, 5369 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 13 (all): build/eco/src/rtl/top/mee_tensor_table.sv:224: u_integrity.int_write_tensor[3] stuck at 1 in 'int_write_tensor == lookup_aw_tensor', in the logic of u_tensor_table.update_aw
   OPEN  goals        2 of 3 items passed, 0 s
           fail eco_cells_added_or_moved: 354 (at most 300) [open: ...]
   SIGNOFF FAIL mee_eco (not signed off): 28 passed; failed: mutants; open: goals; not applicable: antenna, rebuilt, faults, record

Every other check passed: timing at every corner in both modes (setup +31.2 ps, hold +12.7 ps),
electrical limits, clocks, routing, DRC, LVS, grid, power (205.8 mW) and drop (1.36% and 1.53%),
the bench with the run without the fence, coverage (100% of lines, 99.7% of branches) and gate
simulation. The frozen check counted 354 cells added, 20 removed, none moved or resized and
834 nets rerouted, and passed with the new registers and the removed gates excepted.

The mutant draw is the base's, but for one mutant in the bypass. The base's bench leaves four of
the same thirty alive (26 of 30), and the new one makes five. It sits in the compare of the
integrity update register with the AW candidate. By our reading of the request unit's hazard
rule (not proved), a real match there never forwards, because an AW request waits while an
integrity update of its tensor is in flight, but a false one would:
the mutant forwards the update of a tensor that differs in bit 3 to an AW lookup that goes ahead
in the same cycle. No run of the ECO's testbench puts those two in one cycle yet, so the mutant
stands as open in ``signoff/pending`` with the size, and the ECO revision is not signed off.

A sixth attempt (record "ECO revision: size and mutants closed") took the size to 295 cells by
moving the compares' loads off tight register outputs, and the neighbour-tensor trials of the
ECO testbench catch the surviving mutant. The ECO revision then gave SIGNOFF PASS (record
"Release 1.0 run of both revisions").
