=================
Integration notes
=================

Walhalla-MEE is delivered as one hard block, ``mee``, placed once for each of
the die's sixteen LPDDR5 channels between the NoC and that channel's
controller. These notes list what the chip around it must provide and what it
can rely on. Port widths and protocols are in the interface specification,
and the function, latencies and bounds in the specification.

Placement and pins
==================

The block's die is 519.8 x 221.9 um (core 517.6 x 219.8 um), about 2.34:1
with its long edges north and south. It is wider than 2:1 because the row of
four slices sets its width and the tallest macro sets its height, as the
specification derives (Top outline).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - north
     - ``noc_*`` with ``core_clk`` and ``core_rst_n`` over the middle of the
       edge, the scan pins of each slice's chains above that slice, and the
       top's own chains with ``scan_mode`` and ``scan_en`` between the first
       two slices
   * - south
     - ``mc_*`` over the middle half of the edge
   * - west
     - ``key_load_*``, ``poison_*``, ``key_clk`` and ``key_rst_n``, in the
       band between the slice row and the tensor table

The controller is expected to abut the south edge, since its port budget is
380 ps, while the NoC router may be distant (500 ps). The budgets assume that
each input is driven through a BUFx4 and each output loads 4 fF.

Signals are routed up to M7 inside the block, and its supply grid runs on M7
to M9. The chip routes over it only on the layers that its LEF leaves free.

Clocks
======

- ``core_clk`` runs at 1.0 GHz. ``key_clk`` runs at up to 200 MHz, at any
  lower frequency and any phase to ``core_clk``.
- ``key_clk`` may be stopped while no key load is in progress. Traffic does
  not depend on it.
- In the ``shift`` test mode both clocks run at 100 MHz from the tester.
- The Liberty views time every port from its clock pin, with the block's
  insertion delay included, so the chip's tree can balance the port
  registers against its own. In the routed top the registers sit about
  460 ps after the clock pin at SS (record "Top clock tree and routing").

Resets
======

``core_rst_n`` and ``key_rst_n`` are active low and can be asserted
asynchronously. They are released inside the block through its own
synchronizers, so the chip need not synchronize them.

- ``core_rst_n`` must be held for at least 8 ``core_clk`` cycles, and
  ``key_rst_n`` for at least 4 ``key_clk`` cycles.
- Each reset acts on its own domain only. A key reset leaves traffic running.
- A core reset abandons every transaction outstanding on the NoC and
  controller ports, which get no response. The NoC master's port toward the
  block and the controller must be reset with ``core_rst_n``, or must drop
  their outstanding transactions with the block. A controller response that
  arrives after the reset for a tag with no line in flight is dropped.
- Counting the first ``core_clk`` rising edge after ``core_rst_n`` rises as
  edge 0, the first handshake on a ``core_clk`` port completes at edge 259,
  once the tables have been initialized.
  Every tensor is then closed and poisoned, and every key slot is unloaded.

NoC master
==========

The NoC master (the NPU's DMA and load/store traffic through the router) must
keep these rules:

- Every request is one 64-byte aligned line (INCR, four 128-bit beats) with
  full strobes, with the tensor and key slot in the user field.
- Each outstanding transaction of one direction has its own ID, configuration
  packets included. The throughput of one line per 5 cycles assumes this. A
  reused ID is served, but waits for the previous transaction with that ID,
  which costs a full round trip each time.
- AW and W are each presented without waiting for the other, as AXI4
  requires, because the block takes at most two W beats ahead of their AW
  and a configuration packet goes on only with its W beat. An interconnect
  that holds one channel behind the other deadlocks.
- R beats of different IDs can be interleaved, as AXI4 allows.
- A tensor is written in a write pass that writes each of its lines once,
  exactly as many as the line count of the configuration packet, under the
  slot that will later be used to read it. A line written twice in one pass
  repeats its keystream.
- Lines beyond a pass's count are a programming error that the block does not
  detect. Their results can land in the tensor's next pass, which then fails
  its check, so the tensor stays poisoned until a correct write pass and read
  pass.
- An open is sent only when no read of the tensor is outstanding. A read sent
  before the open can be looked up after it and join the pass.
- The writes of a pass are complete when the configuration packet's B and
  every line's B have returned. A driver that drops the command processor's
  16-cycle fence can rely on that last B in both revisions: a read of the
  tensor accepted in or after the cycle of its handshake uses the committed
  version, and a configuration packet of the tensor accepted then is never
  refused. A read sent before that B can use the old version. The ECO
  revision narrows this to reads accepted seven or more cycles before the B,
  but a driver cannot place a read against a B that has not arrived, so it
  still waits for the last B before it reads the tensor. The interface
  specification gives the outcome for each cycle around that B.
- A read pass reads every line of the tensor once, and its reads are issued
  only after the configuration packet's B has returned.
- A tensor must not be read while its write pass is open.
- A pass cannot be aborted. A pass with missing lines keeps its tensor open
  and poisoned until a core reset.
- A pass on one channel covers 1 to 16,382 lines of that channel.

Controller
==========

- The controller returns the four R beats of a line together. Lines may come
  back in any order. A line whose beats are interleaved with another line of
  the same slice still decrypts correctly, but its pass keeps poison.
- R beats are taken in arrival order through one input register. A beat that
  arrives before its line's keystream is ready holds the beats behind it, and
  ``mc_rready`` falls once the skid entry behind it is full too.
- It accepts 7-bit IDs (``{slice, tag}``), which are distinct for every
  outstanding transaction, and up to 128 outstanding lines.
- It answers every write with one B and every read with four beats. The block
  does not use ``mc_rlast``.
- A read beat with an error response reaches the NoC as SLVERR, and its line
  is not folded, so a read pass that holds it keeps poison. A write with an
  error response gets SLVERR on its NoC B and is still folded.
- It is reset together with the block's core domain.

Root of trust
=============

- A key is loaded as four 32-bit words on ``key_clk``, first key[127:96],
  with the slot given on the fourth word.
- When ``key_load_ready`` returns high after the fourth word, the key is
  installed, unless a core reset came in between. A second key waits
  meanwhile, with its first word held on the port.
- A key whose fourth word is taken before ``core_rst_n`` is released can be
  dropped without an install, also when ``key_rst_n`` is asserted with it, so
  keys are loaded once the core reset has ended.
- Every key loaded after a core reset must be new, never used before under
  any version. Versions restart at 0 after a core reset, so a reused key
  would repeat counter blocks.
- After a core reset every slot must be loaded again before it is used.
- A slot that an open pass uses must not be reloaded, because that pass would
  then fail its check.
- After a key reset, the key whose load was in progress may or may not have
  been installed, so it is loaded again.
- The install holds new NoC requests until every outstanding line has
  finished, including reads still at the controller, so a key load costs
  traffic for about the controller's latency, plus about 30 cycles of
  expansion and hash-key requests.

DMA engine
==========

- Before a tensor leaves the card, the DMA engine queries its poison bit.
  Poison is final only when ``poison_resp_open`` is 0. A response with the
  open bit set means that the check is still running, and the query is
  repeated.
- The query port takes one query at a time and answers within a few cycles
  (specification, Poison query), since a query waits at most nine cycles for
  the table.
- A write pass leaves its tensor poisoned. Only a read pass over the whole
  tensor that matches its reference clears poison. The DMA engine's own read
  of the tensor can be that read pass, provided that the data is held until a
  query returns open 0 and poison 0.
- A tensor with poison set is not released.

Test
====

- Full scan: 32 chains in each of the four slices and 24 of the top's own
  (23 on ``core_clk`` and one on ``key_clk``), 152 in all, each of at most
  400 flops and in one clock domain. The port mapping is in the interface
  specification.
- ``scan_mode`` is static and 1 in every test mode. It bypasses the reset
  synchronizers, so the tester drives the resets directly.
- Key material (held and copied keys, round keys in the key register, H and
  the line masks) is neither cleared by a reset nor kept off the scan chains.
  Scan access must therefore be closed on a card that holds keys.

Spare cells
===========

Both levels hold spare cells for chip-level ECOs. Each is a fixed instance
whose name starts with ``spare_`` and then names its site, so they are found
in the netlist or the DEF by that prefix.

- General clusters: ``spare_g<column>_<row>_<n>`` with the tie cell
  ``spare_g<column>_<row>_tie``. Each cluster holds one RVT INVx2, INVx4,
  BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x1, XNOR2x1
  and SDFHx1. A slice has 40 clusters (every cell within 14 um of one), and
  the top 44 (every cell within 58 um).
- The bypass bank at the top: ``spare_bypass_region_<n>``,
  ``spare_bypass_compare_<n>``, ``spare_bypass_tap_<n>``,
  ``spare_bypass_gatetap_<n>``, ``spare_bypass_wire_<n>`` and
  ``spare_bypass_flop_<n>``, with tie cells ``spare_bypass_<part>_tie<k>``.
  It is kept for the tensor-table version bypass, and what that change
  leaves is free for other fixes. The ECO revision that ships is that
  bypass made in metal alone on these spares.
- Every data input of an unused spare is on the net
  ``<tie cell>_low``, driven by a TIELOx1 of its own site, and its output is
  open. To use a spare, move its inputs off that net. A gate that a change
  no longer needs stays in place with its inputs tied, as a spare.
- Spare flops (SDFHx1 in the clusters, SDFHx4 in the bank) are clocked by
  leaves of the ``core_clk`` tree and are on the scan chains, with D on the
  tie net. A cluster's flop stands beside the nearest register on a
  free-running leaf (no clock gate up to ``core_clk``) within the cluster's
  distance limit, and shares that leaf. Moving a spare flop's CLK to another
  leaf changes the frozen clock tree's sinks, so a flop serves changes of its
  own clock domain only. Where no free-running register stands within
  reach, the flop stands beside the nearest register, which may be gated,
  and ``reports/spare_flops.txt`` of the placement names the nearest spare
  flop on a free-running leaf as that cluster's free-running spare. The
  bank's five flops are on free-running leaves. Their QN drives the chain,
  so a spare flop used for logic stays in its chain and shifts like any
  other flop.

  In the layouts of release 1.4 (record "Release 1.4: both resets from a
  random start state"), all 40 cluster flops of a slice run free. At the
  top, 32 of the 44 cluster flops run free and 12 stand behind a gate,
  for clusters with no free-running register within 60 um:

  .. list-table:: Top-level cluster flops behind a clock gate
     :header-rows: 1
     :widths: 55 10 35

     * - clock gate
       - flops
       - clusters
     * - ``u_integrity.u_mac_gate.u_icg``
       - 2
       - g16_6, p449_2
     * - ``u_integrity.u_queued_gate.u_icg``
       - 4
       - g16_2, g16_5, p411_158, p509_2
     * - ``u_integrity.u_result_gate.u_icg``
       - 3
       - g12_2, p333_2, p391_2
     * - ``u_read_path.u_mc_r.u_main_gate.u_icg``
       - 2
       - g8_0, g9_0
     * - ``u_read_path.u_noc_r.u_out_gate.u_icg``
       - 1
       - p375_219

  Three flops on free-running leaves stand over 60 um from their registers
  (p130_1, p3_2 and p61_2, 138 to 165 um from them).

Power
=====

The block's grid has rails on M1 and M2 and a mesh on M7 to M9, and feeds
each slice's M6 supply pins from M7. Its supply pins are the M9 straps.
Static IR drop is held to 2.0% at the top and 1.0% in each slice, so 3% per
rail in all.

We have assumed the bump positions for the top's grid, since the package's
bump map is not known yet. The bumps are 16 um across and stand in ten rows
21.6 um apart, from y = 14.8 um, that alternate between VDD and VSS. Along a
row a rail has a bump every 43.2 um, and each rail's second and fourth rows
are shifted by half that pitch, so both rails have bumps within 19 um of
every edge of the die. Each rail has 60 bumps.

.. list-table:: Assumed bump centres (um)
   :header-rows: 1

   * - rail
     - rows (y)
     - x in the first, third and fifth row
     - x in the second and fourth row
   * - VDD
     - 14.8, 58.0, 101.2, 144.4, 187.6
     - 8.28 + 43.2i (i = 0 to 11)
     - 29.88 + 43.2i (i = 0 to 11)
   * - VSS
     - 36.4, 79.6, 122.8, 166.0, 209.2
     - 5.08 + 43.2i (i = 0 to 11)
     - 26.68 + 43.2i (i = 0 to 11)

Each bump lands on the M9 strap under it over its whole 16 um.
``scripts/bump_sources.py`` turns these positions into the feed points of the
sign-off configuration. The IR figures hold only for this map, so the chip's
real bump map must be checked against it.

Hand-off views
==============

Each revision of the block is handed over as one set of views.
``make handoff-base`` builds them from the base layout in ``build/mee`` and
``make handoff-eco`` from the ECO revision's layout in ``build/mee_eco_metal``
(the metal-only revision, which ships as ``mee_eco`` from release 1.1 on), into
``build/handoff/base`` and ``build/handoff/eco``. ``make handoff`` builds both.
The same rules serve both revisions, and since the slices are frozen, both
carry the same slice layout, netlist and parasitics. The views are build
results and are not kept in the repository. A view is made again when the
content of its layout, scripts or constraints changes, and the target fails
on a view that is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - view
     - file
     - how it is made
   * - GDS
     - ``mee.gds``
     - the top's final GDS, merged with the layouts of the cells and of the
       routed slice
   * - LEF
     - ``mee.lef``
     - abstract of the routed top, with every layer that the block uses (M1
       to M9) blocked over the whole outline
   * - Liberty
     - ``mee_ss.lib``, ``mee_tt.lib``, ``mee_ff.lib``
     - timing model of the routed top with its extracted parasitics, at SS
       (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each corner
       is written in a session of its own with only that corner's cell,
       SRAM and slice views loaded. With several corners loaded, the fast
       view would take the slow clock-to-output and hide hold misses in the
       chip. The constraints are those of the ``func`` mode without
       ``set_driving_cell``, because the model would otherwise count the
       port's driver into every arc.
   * - netlist
     - ``mee.v``
     - the routed netlists of the slice (module ``mee_slice``) and of the
       top (module ``mee``, with the slices as ``u_slice0`` to
       ``u_slice3``) in one file. Filler and tap cells are left out, and
       supply connections are not written.
   * - SPEF
     - ``mee.spef``, ``mee_slice.spef``
     - the extracted parasitics of the top's nets, and those of one slice,
       which serve each of the four instances when read with the instance
       as their path
   * - SDC
     - ``mee_func.sdc``, ``mee_shift.sdc``
     - each mode's constraints as the timer holds them after reading the
       mode's own file at SS on the routed top. The written file stands
       alone. Each port budget names the register clock pin nearest the
       mean clock arrival, where the mode's own file gives only the rule
       for finding it.

ASAP7 gives one set of extraction rules, so there is a single extraction
corner. Both SPEF files are extracted with it at the end of their level's
routing and serve SS, TT and FF alike. Sign-off extracts its own parasitics
from the same rules.

For the ECO revision the views come from its own final database. Its
constraints, pins and slices are those of the base, and as a metal-only
change its cells and their places are the base's too: only wires and vias
differ.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - value
   * - outline
     - 519.804 x 221.940 um, class BLOCK
   * - supply nets
     - ``VDD`` (power) and ``VSS`` (ground). Their pins are the grid's M9
       straps, 48 for each net, each 1.6 um wide and upright from y = 1.07
       to 220.87 um, at a pitch of 10.8 um for each net. The bumps land on
       them directly.
   * - north edge
     - 757 pins, 576 on M5 and 181 on M7
   * - south edge
     - 444 pins, 259 on M5 and 185 on M7
   * - west edge
     - 53 pins, 29 on M4 and 24 on M6
   * - east edge
     - no pins
   * - clock ports
     - ``core_clk`` on M7 at x = 259.92 um of the north edge, ``key_clk``
       on M4 at y = 133.79 um of the west edge

The Liberty views give each clock's insertion delay into the block, so the
chip's tree can be balanced against it. The figures below are for the
smallest input slew.

.. list-table:: Clocks in the Liberty views (ps)
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, least
     - insertion delay, most
     - minimum period
   * - ``core_clk``
     - SS
     - 386
     - 451
     - 945.7
   * - ``core_clk``
     - TT
     - 286
     - 340
     - 669.7
   * - ``core_clk``
     - FF
     - 229
     - 278
     - 534.8
   * - ``key_clk``
     - SS
     - 55
     - 61
     - 759.4
   * - ``key_clk``
     - TT
     - 43
     - 47
     - 519.0
   * - ``key_clk``
     - FF
     - 36
     - 40
     - 390.5

Some pins carry no arcs, or only some:

- ``scan_mode`` and ``scan_en`` are held at 0 by case analysis in the
  ``func`` mode and at 1 in ``shift``. The Liberty views are written in
  ``func``, so they give both pins a capacitance and no arc. The chip must
  hold both at 0 in functional operation.
- ``scan_in`` and ``scan_out`` keep their arcs in the views, bit 23 against
  ``key_clk`` and every other bit against ``core_clk``. The chains behind
  each bit are listed in the interface specification (Clocks, resets and
  test).
- The 38 constant output bits have no arcs: the six low address bits of
  ``mc_awaddr`` and ``mc_araddr``, and all bits of ``mc_awlen``,
  ``mc_arlen``, ``mc_awsize``, ``mc_arsize``, ``mc_awburst`` and
  ``mc_arburst``. ``mc_rlast`` is not read and has none either.
- ``core_rst_n`` and ``key_rst_n`` are asynchronous and have a setup arc
  but no hold arc.

Checks of the views
-------------------

Every build reads each view back before the target passes:

- The GDS must have ``mee`` as its only top cell, hold the four slices and
  lie within the LEF outline.
- The netlist is linked with the cell and SRAM Liberty alone, and both SPEF
  files are read onto it. Every driver that has a load must have
  parasitics. Each mode's SDC is then read and the whole hierarchy is timed
  at SS.
- The LEF and the three Liberty views are read in a fresh session. Their
  pins must be the netlist's port bits with the same directions, in the
  order of the netlist's module header for Liberty and in name order for
  the LEF. The supply pins must lie on M9 alone, and the signal pins on the
  layers of their edge as in the table above. The three corners must carry
  the same arcs, and the worst clock-to-output must fall from SS to TT to
  FF, which a fast view with the slow clock-to-output would fail.

Estimates
---------

- The SRAMs have typical views only, which the constraints derate by 10%.
  The minimum periods above and every slack inside the block rest on them
  and are estimates. No port path of the top passes through an SRAM, and
  the only port paths into the slices are the scan chains, so the port
  arcs of the Liberty views do not depend on the SRAM views.
- The SRAM cells in the GDS are empty, because the kit has no layout for
  them. The chip's GDS must take the real SRAMs in their place under the
  same cell names (``fakeram_256x64``, ``fakeram_256x128``,
  ``fakeram_32x46`` and ``fakeram7_128x64``), and their layouts were not
  checked with the block.
- The M9 straps that form the supply pins were spaced for the assumed bump
  map under Power. The static IR drop figures hold only for that map and
  for the specification's SRAM powers.
