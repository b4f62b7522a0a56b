Reset bypass and the crossing check at the top
==============================================

We ran sign-off's ``size``, ``structure`` and ``crossings`` checks on the top's placed DEF
(through ``3_place``, with the slice's views from its own placed DEF) to try the ``[[crossing]]``
and ``[[allow]]`` entries before routing exists. The key handshake passed as listed: one
synchronizer each way and 130 qualified bits of key and slot. The reset entry failed.

::

    fail reset/core_rst_n: core_rst_n to u_b_merge.prefer_err: stage 1 of 2 (u_b_merge.prefer_err)
      must feed one flip-flop of its own clock and nothing else, ... and 1229 more
    figures: crossings=1371

Diagnosis
---------

Synthesis maps the scan bypass of each reset synchronizer (``scan_mode ? rst_n_pin :
stage2_n``) onto one OA222 with the consensus term (pin OR stage 2). In functional mode
``scan_mode`` is 0, so the term is logically redundant, but the check traces the netlist by
structure with the case-analysis constants, and the pin still reaches the gate's output. The
raw reset therefore appears to enter all 1,103 core_clk and 136 key_clk registers directly.
Writing the mux as AND-OR in the RTL gave the same OA222.

Fix
---

The bypass must keep the shape of a plain two-input mux. We tried two changes on copies:

- The same placed DEF with both OA222 cells changed to OA22 (the consensus pins removed): the
  crossing check passed, with 136 crossings, all listed.
- ``mee_reset_sync`` with the bypass instantiated as ``INVx1`` and ``OA22x2`` cells marked
  ``dont_touch``: synthesis kept both cells, and the raw pins then reach only the two stages'
  asynchronous pins and the OA22.

The second change belongs in the shared wrapper. Until it lands, ``mee:crossings`` fails in a
whole run.

==========================  ================  ================
Top, func mode              before            after (OA22)
==========================  ================  ================
crossings found             1,371             136
reset/core_rst_n            fail              pass
unlisted                    0                 0
==========================  ================  ================

The same run showed 12 constant address bits (``mc_awaddr[5:0]``, ``mc_araddr[5:0]``) and the
unread ``mc_rlast``, which are now listed under ``[[allow]]`` with their reasons. Routing, timing
and the decks were not run.
