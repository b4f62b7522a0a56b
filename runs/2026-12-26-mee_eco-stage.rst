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
