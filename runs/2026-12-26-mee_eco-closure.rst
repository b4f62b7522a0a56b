ECO revision: size and mutants closed
=====================================

The first ECO layout (record "ECO stage on the base's routed database") added 354 cells to the
routed top against the 300 that the requirements allow, and its sign-off left one mutant of the
bypass alive, so the ECO revision was not signed off. Both are closed here, without a change to
the base RTL, the base layout or the mutant draw.

Size
----

The stage's own log of the earlier layout showed where the cells went: 298 from the patch
(294 gates and 4 flops) and 56 from repair, 15 of them buffers of the first round and 41 of a
second round on the routed wires. The second round was for setup at the tag allocator, a base
path:

.. code-block:: text

   Startpoint: u_request.u_aw_input.out_data[8]$_DFF_P_
   Endpoint: u_tag_alloc.allocated[56]$_SDFFE_PP0P_
        4    9.01  149.76  146.88  622.91 ^ u_request.u_aw_input.out_data[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        6   10.03   59.98   78.17  701.08 ^ rebuffer2720/Y (BUFx3_ASAP7_75t_R)
   ...
                                    -6.76   slack (VIOLATED)

In the base the register's QN drives one buffer. The compares that the ECO puts beside the
request unit's registers tapped the QN itself, three gates on a weak output, and the path lost
57 ps. We made three changes:

- A compare gate now taps a register's net directly only where that net has 100 ps or more of
  setup slack in the base. On a tighter net it takes the net of the buffer tree whose driver
  has the most slack (``slack_tap`` in ``flow/eco.tcl``). The tag allocation path then kept
  +16.4 ps after routing, and the second repair round is gone.
- The four new flops take the strongest size of their scan twin (SDFHx4). Each drives its
  registered match 175 um from the north strip to the ECO region, which took two or three
  buffers a net at SDFHx1 and takes one now.
- The patched RTL keeps the line count test of the macro data (``read_open``) as a net of its
  own, next to the macro data that it already kept. The base's ``entry_open`` is computed from
  exactly that, so the stage reuses the base's OR tree in place of copying 23 gates, and two
  fewer base gates are removed. The function of every register is unchanged, and the
  equivalence check holds the ECO netlist to the patched RTL.

.. list-table:: The ECO stage on the base's ``6_final.odb``, from the stage's log
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - before
     - after
   * - gates and flops of the patch
     - 294 and 4
     - 271 and 4
   * - repair buffers, first round
     - 15
     - 20
   * - repair buffers, routed round
     - 41
     - none needed
   * - cells added
     - 354
     - 295
   * - cells removed
     - 20
     - 18
   * - worst setup after routing, before the routed round
     - -6.8 ps
     - +16.4 ps
   * - worst setup after the stage
     - +10.8 ps
     - +16.4 ps
   * - worst hold after the stage (FF)
     - +11.1 ps
     - +11.1 ps

Of the 20 repair buffers, four drive the new flops' matches across the strip, four the new
select and version nets, and twelve stand on base nets that the compares load. The stage is
deterministic: two runs on the same inputs wrote the same DEF. The worst paths through the
bypass, from ``reports/eco_bypass_setup.rpt``:

.. code-block:: text

   u_request.stage3[46]          ->  u_tensor_table.lookup_forward[1]    +31.01 ps
   u_tensor_table.init_busy      ->  u_tensor_table.entry_version_max    +38.00 ps
   u_request.stage3[46]          ->  u_tensor_table.lookup_forward[0]    +42.83 ps

The project's own checks passed on this layout: flat timing of the whole hierarchy in both
modes at SS and FF (setup +14.7 ps, hold +9.9 ps, the worst paths inside a slice) and the
slices' port budgets, clock reports, SLVT share (4.4%), the four-state check, the floorplan
check (189 of the 271 gates in the region kept for them) and the scan shift of all 152 chains.
A sign-off run limited to lock, design, size, equiv, rtl, structure, crossings and frozen passed
all eight on it.

A remap of the forwarded bits (an inverter, an AO332 and an AO21 a bit) into two cells was
looked at and dropped: the only two-cell form needs an AOI222, which exists only in the xp33
size that the flow's dont-use list bars.

Mutants
-------

The survivor sat in the bypass's compare of the integrity update register with the AW
candidate: ``int_write_tensor[3]`` stuck at 1 in ``int_write_tensor == lookup_aw_tensor``. It
hands an AW lookup the entry of a tensor that differs from its own in bit 3, which needs a
lookup of the one tensor to go ahead while an update of the other stands in the update
register. The ECO testbench's passes run now adds such trials (``+update_race``, in
``eco/02_fence_bench.patch``). For each of the nine tensor bits, two tensors that differ only in
that bit take turns: one holds a read pass whose controller responses are released together, so
that its integrity updates follow one another, while the other opens a write pass among the held
lookups and then writes and reads its own lines as the updates stream. A wrongly taken match
refuses a write (the held pass's entry is in read mode) or returns a wrong plaintext.

Hand-made mutant copies of the ECO RTL, each run through the whole bench:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - mutant of ``mee_tensor_table.sv``
     - result
     - caught by
   * - update_aw, bit 3 stuck at 1 (the survivor)
     - caught
     - the new trials only: ``write ... tensor 222 slot 1: noc_bresp 2, expected 0``
   * - update_aw, bit 3 stuck at 0
     - caught
     - the new trials only
   * - update_ar, bit 3 stuck at 1
     - caught
     - the new trials, and the ordering run without the fence
   * - update_aw, bit 0 stuck at 1
     - caught
     - the workload run; the new trials miss it

The trials give only zero to three cycles a bit and direction in which a lookup meets the
other tensor's update, and none for bit 0 on the write side, so they do not see every bit of
every compare. They see the drawn one. The bench passes on the ECO RTL, and on the base RTL
every run but the one without the fence still passes (``make eco-bench-on-base``).

A sign-off mutant run with the earlier bench on the changed RTL drew the same thirty mutants
and twenty control mutants as the earlier ECO sign-off, so the draw did not move with
``read_open``.

The ECO revision's routed top after these changes, every cell coloured by its unit
(``scripts/unit_picture.py``), from the release build (record "Release 1.0 run of both
revisions"), whose ECO layout equals this one (the same ``6_final.def``):

.. image:: 2026-12-26-release-both-mee_eco-units.png
   :width: 700
