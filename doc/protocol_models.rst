===============
Protocol models
===============

The pass and table protocol is the part of the engine where requests meet: a
configuration packet and the lines behind it, results of one tensor arriving
in any order, table writes against lookups on one port, and a key install
against requests in flight. We check it with two Murphi models, run by Rumur
(Debian package ``rumur``, v2025.02.02):

- ``models/mee_messages.m`` is the protocol at the level of messages, with
  the NoC master, request unit, slices and their tags, the controller,
  integrity unit, tables, key install, poison query and an attacker who
  changes lines in DRAM. A message that a state does not expect stops the
  check with an error.
- ``models/mee_table_pipeline.m`` is the top's tensor-table and MAC-table
  pipeline cycle by cycle, taken from the stage structure of the top RTL:
  the request unit's three stages, the integrity unit's read-modify-write,
  the table write register, the poison query and the port arbitration of
  one bank. A constant selects the base revision or the ECO revision.

``make model`` at the top (``make -C models``) generates, compiles and runs
every check and fails on an error, a counterexample, a cover that was never
reached or a run over five minutes. ``make -C models faults`` runs the seeded
faults below, each of which must fail with its expected error, and
``make -C models window`` runs the base revision with no stale window at all.
Build products go to ``build/models``. The checkers are compiled with
``cc -O2 -mcx16`` and run with four threads. None of this runs in CI.

Every run also holds cover statements for the cases it is meant to reach
(for example a pad folded after the lines of its pass, a read sent in the
cycle of the close's B, an integrity read forwarded from the update register).
Rumur counts a cover that is never reached as an error, so no run can pass by
exploring nothing.

Message model
=============

The model is sized so that requests collide: two tensors in one table bank,
two NoC IDs, two slices of two tags, one key slot loaded twice, and passes of
one line (or, in the second run, of one or two lines).

.. list-table:: What the message model holds
   :header-rows: 1
   :widths: 25 75

   * - part
     - behaviour
   * - NoC master
     - Opens write and read passes, sends malformed packets and opens on an
       open pass, writes lines of its pass with good or bad strobes, writes
       outside a pass, reads inside and outside a pass, queries poison. Each
       response is compared with the outcome that the specification gives.
   * - request unit
     - Holds one AW and one AR, refuses, looks up the tensor and dispatches
       to any free tag. Write-channel lookups and the integrity unit see the
       table write register. A read looks up the table alone (base
       revision).
   * - slices and controller
     - Pad, hash-key and line requests per tag. The controller owes a B or
       an R to a tag until it answers, and that answer must find the tag
       waiting for it.
   * - integrity unit
     - Takes results of any slice in any order, folds, counts, closes the
       pass and releases the B with the table update.
   * - tables
     - Tensor and MAC entries, and a table write register of two entries,
       which lands before any slice work completes.
   * - keys
     - A load stops AW and AR, waits for the request unit and every tag,
       installs, and queues one hash-key request a slice.
   * - DRAM and attacker
     - Each line holds the version it was written with and an intact bit,
       which the attacker may clear at any time.

The fold is modelled exactly but without data. A line's value depends on its
tensor, version, address and ciphertext, and the pad's on tensor and version,
so each fold slot holds either nothing, a value made with a named version, or
"garbage" (a line read back changed, or under another version). Two reads of
one address in one pass would cancel in the real fold, so the master writes
and reads each address once per pass, as the interface specification
requires.

The checks are:

- ownership: a tag is given to one request at a time, the controller answers
  only a tag that waits for it, and every B and R finds an outstanding
  request of its ID,
- data: at every read-pass close, poison is cleared exactly when every line
  read was intact and was folded in the last write pass, and the set of lines
  read equals the set folded; a poison response with the open bit 0 must
  carry that verdict; every result must be made with the version of its pass,
  so a write line is encrypted with the version that its pass commits,
- order: a write line sent after its open sees the open; an open sent after
  the previous pass completed is never refused; the last B of a write pass is
  released only once its close is queued; a read-pass open's B only once its
  pad is folded; a read sees the committed version unless the close is still
  in the table write register; a request accepted before a key install uses
  the old key,
- deadlock: from every state, a state is reachable in which every request has
  its response, every pass is closed and the master is idle, and no state is
  left without a move.

Table-pipeline model
====================

The model follows the top RTL's stages for one bank holding two tensors, so
every access meets on one port. Every pass has two lines, so three results
of one tensor can follow each other through the integrity unit.

.. list-table:: What the pipeline model holds
   :header-rows: 1
   :widths: 25 75

   * - part
     - behaviour
   * - port
     - One access a cycle, in this order: the table write register, an
       integrity read, a poison query that has waited three cycles, a lookup,
       a poison query.
   * - request unit
     - AW and AR input registers, one lookup a cycle with alternating
       preference, the table data register in stage 2 and the decision in
       stage 3. An AW waits while a pass open is in stages 2 and 3, a pass
       open also waits for every AW ahead of it and for an integrity update
       of its tensor, and a write line that missed a close of its pass is
       refused. The ECO bypass in front of the table data register takes a
       matching write from the table write register or from the integrity
       update register, the update first, as the RTL does. A pass open
       queued in the cycle in which the register is loaded is not taken.
   * - integrity unit
     - Registered grant, result register, table read, stage 2 with
       forwarding from the update register (reads two and three cycles
       behind an update of their tensor) and from a pass open, stage 3,
       update register, then the table write register in the next cycle.
       Reads are at least two cycles apart, and the lookup port is closed in
       the cycle after an integrity read. The fold is cleared at the close.
   * - write response
     - The B of an update reaches ``noc_b`` two cycles after the update is
       queued, the shortest that the B queue allows.
   * - master
     - At most one new request a cycle: an open, a line of the open write
       pass, a read (inside a read pass, outside a pass, or while a write
       pass waits for its last B), a poison query, or a slice result of any
       dispatched item, from the cycle after its dispatch.

The checks are:

- the port: no two accesses in one cycle, and no two table writes queued in
  one cycle, so every queued write takes the port in the next cycle, ahead of
  lookups and poison queries,
- no lost update: each integrity update must equal a reference that applies
  the results one at a time in their order (version, lines remaining, mode,
  poison, fold and reference MAC); each open must find the fold cleared and
  write back the committed version,
- order: a write line always finds the open of its pass and uses its pass
  version, and an open sent outside the stale window is never refused,
- stale reads: in the base revision a read sent in the cycle of the close's
  last B or later may use the old version only within ``STALE_CYCLES`` (3,
  the specification's window of that cycle and the two after it); in the ECO
  revision every lookup, of either channel, sees every table write queued
  before the cycle in which its table data register is loaded and every
  integrity update queued in that cycle, while a pass open queued in that
  cycle leaves it with the entry from before the open,
- a poison query waits at most ``QUERY_WAIT_MAX`` (6) cycles for the port
  at the model's size,
- deadlock, as in the message model.

Results
=======

Measured on the shared build machine with four threads each.

.. list-table:: Runs of ``make model``
   :header-rows: 1
   :widths: 30 34 14 10 12

   * - run
     - size
     - states
     - time
     - result
   * - ``messages_two_tensors``
     - 2 tensors, 2 IDs, 2 x 2 tags, 1-line passes, versions 0 to 1, 2 key
       loads
     - 2,509,291
     - 152 s
     - no error
   * - ``messages_two_lines``
     - 1 tensor, 2 IDs, 2 x 2 tags, 1- and 2-line passes, versions 0 to 2,
       2 key loads
     - 1,257,021
     - 72 s
     - no error
   * - ``pipeline_base``
     - 2 tensors in one bank, 2-line passes, versions 0 to 1
     - 1,742,459
     - 133 s
     - no error
   * - ``pipeline_eco``
     - as above, ECO bypass
     - 1,729,635
     - 133 s
     - no error
   * - ``pipeline_base_no_window`` (``make window``)
     - as ``pipeline_base``, ``STALE_CYCLES`` 0
     - 1,641,817
     - 127 s
     - no error

Most of each time is Rumur's liveness pass; the safety checks alone take 15
to 20 s per run. A message run at the full size (two tensors and passes of two
lines) passed 47 million states in seven minutes without an error and was
stopped, which is why the message model runs at two sizes.

Findings
========

These are what the models showed and what we had to decide. Each is written
so that the specification can take it.

#. **A read outstanding at an open joins the pass.** A read of a tensor sent
   before a configuration packet for that tensor can be looked up after the
   open's table write (AR and AW are independent). Inside a read pass it is
   then counted and folded as a line of the pass, so the pass closes one
   item early and its last line arrives after the close. Across a write
   pass it is decrypted with either version. The message model found this
   on its first run (trace below). Rule: the NoC master sends an open only
   when no read of the tensor is outstanding. The interface specification
   states the opposite case (reads of a read pass follow the packet's B) but
   not this one.
#. **A line refused for its strobes is left out of the reference MAC.** Its
   pass closes without it. A later read pass that reads that line keeps
   poison, but a read pass over only the other lines, with its count set to
   match, clears poison. The specification's sentence
   "its later read check fails" holds only for a read pass that includes the
   line.
#. **The base RTL has no stale read at or after B.** An integrity update is
   queued in cycle q, takes the port in q+1, and its B goes through the
   update register and the B queue's output register to ``noc_b`` in q+2 at
   the earliest. A lookup is made at the earliest in the cycle after its
   ``noc_ar`` handshake, and no lookup gets the port in q+1. So a read uses
   the old version only if its handshake is at least three cycles before the
   B. ``pipeline_base_no_window`` checks that no read sent in the cycle of the
   B or later sees the old version. The specification's window of that cycle
   and the two after it is a safe bound that the RTL does not use. A command
   processor that waits for the last B of a pass needs no further fence with
   the base RTL.
#. **The ECO bypass only changes reads sent before B.** With it, a lookup
   sees the close if it is made in the cycle before the close is queued or
   later. The closing result's integrity read holds the port two cycles
   earlier still and closes the lookup port in the cycle after, so a read
   misses the close only if it was accepted five or more cycles before the
   close was queued, that is seven or more cycles before the B. The model
   checks the property that gives this (every lookup sees every table write
   queued before the cycle of its table data register and every integrity
   update queued in it), and the cycle counts follow from the port rules
   that it also holds. A directed simulation of both revisions confirmed
   them cycle by cycle (specification, Completion of a write pass).
   ``fault_base_against_eco_property`` shows the base revision failing the
   property, and the two ``fault_eco_*`` faults show that each source of
   the bypass is needed.
#. **The ECO bypass does not forward a pass open queued in the cycle of the
   table data register.** The first ECO model took such an open too. The RTL
   does not, because the open's decision is made from the table data
   register in that same cycle and would then stand in front of it, with a
   third data source, while only a read sent against the rule of finding 1
   can meet such an open. The model now follows the RTL and holds that
   lookup to the entry from before the open. The state count of
   ``pipeline_eco`` did not change, which shows that its master never makes
   such a lookup.
#. **Poison queries wait at most six cycles in the model.** A query in its
   register takes the port after at most six cycles of waiting (a bound of
   five fails), because a query that has waited three cycles goes ahead of
   lookups. The bound of six holds at the model's size (two tensors with
   passes of two lines). The design's bound is nine cycles (specification,
   Poison query). After its third cycle a query still waits for the
   integrity reads of its bank, which can come every two cycles, for the
   table write four cycles after each of them, and for a pass open looked up
   before that cycle, and the model's few results a pass do not reach the
   longest such sequence.
#. **Lookups have no such bound.** An integrity read holds the port in its
   cycle and closes the lookup port in the next, so results arriving every
   two cycles keep lookups out until the burst ends. The burst is limited by
   the results in flight (128 tags), and at the target rate results arrive
   about every four cycles. This is a latency, not a deadlock; the liveness
   check passes.
#. **Three RTL mechanisms act only on requests outside the protocol.** Under
   a master that sends an open only after the previous pass has completed
   (all Bs of a write pass, or a poison response with the open bit 0 after a
   read pass), the pipeline model never reaches the pass open's wait for an
   integrity update of its tensor, the integrity read's forwarding from a
   pass open, or the write line's refusal after a missed close. They serve
   opens sent before the previous pass's last B and lines beyond the count,
   which the models leave out. The specification should state what they
   give: such an open is held until the update is written and then taken,
   and a write line looked up while its pass's close is being queued is
   refused.
#. **Stalls and bypasses that the RTL has and the specification should
   state:** integrity reads at least two cycles apart; the lookup port closed
   in the cycle after an integrity read, so a pass open and an integrity
   update are never queued into one bank in the same cycle; an open waits
   for every AW ahead of it to leave stages 2 and 3; one lookup a cycle for
   the two channels, with alternating preference; forwarding of integrity
   reads two and three cycles behind an update of their tensor (a read four
   cycles behind waits for the write); the poison query's precedence after
   three cycles.
#. **The fold is cleared at the close, not at the open.** The RTL writes the
   MAC table only from the integrity unit and clears the fold when a pass
   closes, so an open writes the tensor table alone. The outcome is the
   same, and the pipeline model checks that every open finds the fold
   empty. The specification says the open clears the fold.
#. **Modelling decisions.** One key slot is modelled; the version limit
   2^48 - 1 stands as the largest modelled version; a key install is checked
   for which key each request uses, not for what a new key does to data
   already in DRAM; the message model's table write register of two entries
   lands before any slice work completes, which the pipeline model justifies
   (a queued write takes the port in the next cycle); the master writes and
   reads each address once per pass; every read line of a read pass is
   folded, so a read line counted without being folded is left to the
   Python model and the testbench.

Counterexamples and testbench runs
==================================

.. list-table:: Counterexamples found while building the models
   :header-rows: 1
   :widths: 30 45 25

   * - counterexample
     - trace
     - testbench run
   * - read outstanding at a read-pass open (finding 1)
     - key load and install; read of tensor 0 on ID 1; open of a read pass
       on tensor 0; open taken and its pad requested; table write takes the
       port; read looked up, found the read pass open and was folded
     - ``ordering +no_fence`` of the ECO's testbench (a read two cycles after
       the open is counted, one before it is not)
   * - read outstanding across a write pass (finding 1)
     - read of tensor 0 sent; open of a write pass, its line, pad and line
       results and close; read looked up after the close with the new
       version
     - ``ordering +no_fence`` of the ECO's testbench (a read held behind its
       ID across a whole write pass uses the committed version)
   * - bad strobe and a shorter read pass (finding 2)
     - write pass of two lines with the second line's strobes partial;
       read pass of one line over the first; poison cleared
     - ``ordering +no_fence`` of the ECO's testbench (a bad strobe on one
       line, then a read pass over the other line clears poison)

.. list-table:: Seeded faults (``make -C models faults``)
   :header-rows: 1
   :widths: 30 28 22 20

   * - fault
     - error reported
     - states to the error
     - testbench run
   * - write-channel lookup reads the table without the table write register
       (message model)
     - write line of an open pass refused
     - 162 to 498
     - ``ordering`` (a line in the cycle after its open)
   * - key install that does not wait for requests held in the request unit
       (message model, case L3 of the design review)
     - open taken although it must be refused
     - 43 to 46
     - ``keys`` (a load while a read waits behind another of its ID)
   * - AW lookup that does not wait behind a pass open in stages 2 and 3
       (pipeline model)
     - write line of an open pass refused
     - 145 to 739
     - ``ordering`` (a line in the cycle after its open)
   * - integrity read without forwarding from the update register (pipeline
       model)
     - integrity update lost or applied twice
     - 7,948 to 31,374
     - ``passes``, ``poison`` (results of one tensor back to back)
   * - base revision held to the ECO revision's property
     - lookup missed a table write queued before its data register
     - 576 to 6,043
     - ``ordering`` (reads right behind the last B)
   * - ECO bypass without the table write register (pipeline model)
     - lookup missed a table write queued before its data register
     - 8,624
     - ``ordering +no_fence`` of the ECO's testbench (the read three cycles
       before the last B)
   * - ECO bypass without the integrity update register (pipeline model)
     - lookup missed a table write queued before its data register
     - 1,084
     - ``ordering +no_fence`` of the ECO's testbench (the reads four to six
       cycles before the last B)

The state counts vary between runs because four threads race to the first
error. Each fault is made by ``sed`` on a copy of the model in
``build/models``, and the Makefile fails if the replacement no longer
applies, so the models themselves carry no fault switches. For the key
install, the checker may instead report a line computed with a key other than
its request's; both are accepted.

What the models leave out
=========================

Message model:

- more than two tensors together with passes of two lines (see Results),
- other key slots, key changes as seen in the data, and the key domain with
  its handshake and resets,
- reuse of an outstanding NoC ID (the master waits for its ID), request
  shapes other than a line or a packet, and every reset,
- W beats, interleaved R beats, controller errors and the controller's order
  between a write and a read of one line (the write reaches DRAM with its
  B),
- lines beyond the count, and opens sent before the previous pass has
  completed,
- cycle timing: the stale window is "the close is still in the table write
  register".

Pipeline model:

- the second bank, which only ever adds a port, and the MAC table's own port,
  whose writes go with the tensor-table write of the same bank; with the
  second bank the ECO bypass's choice of the captured bank's match is left
  out too,
- two new requests from outside in one cycle; each waits in its register, so
  collisions still happen, one cycle shifted,
- tags, queue room, ID checks, the skid entries of the input registers, the
  packet's wait for its W beat and an empty write queue, and the hash-key
  requests of an install,
- slice latency: a result can arrive from the cycle after its dispatch, far
  earlier than a slice allows,
- the B queue's arbitration with refusals, which only delays a B,
- the poison response, which the master acts on at the port grant, two cycles
  before the hardware gives it,
- lines beyond the count and opens before the previous pass has completed,
  so finding 7's mechanisms are not exercised.
