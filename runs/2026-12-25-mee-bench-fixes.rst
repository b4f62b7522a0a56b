Top fixes from the top-level testbench
======================================

The top-level testbench found five faults in the top RTL: lost poison in the workload's read
passes, assertions that fired before the first reset, controller read errors that did not reach the
slice, port registers that were unknown after reset, and a throughput of 5.69 cycles a line
against the bound of 5.0. We fixed them in that order. The twelve bench runs were repeated after
each fix in Verilator, and the figures below come from the bench's own seed unless a row says
otherwise. The slice RTL is at commit 7627473 unless noted.

Read and write lines interleaved on a slice
-------------------------------------------

The workload kept poison on both read passes, from a zero start as well as from a random one::

   BENCH FAIL cycle 2185 test workload: tensor 10: poison 1 after the pass, expected 0
   BENCH FAIL cycle 2201 test workload: tensor 11: poison 1 after the pass, expected 0

The suspected cause was a fold that was never cleared after reset. That is not the case, because the
256-cycle initialization writes both tables (the MAC banks are written with 0 while
``init_busy`` is set) and every close clears the fold. A trace of the slices' beat ports showed
the real cause. In slice 3 a write line (tag 11) sent blocks 0 to 2 in cycles 1212 to 1214, a
read line (tag 10) took the slice for cycles 1215 to 1218, and block 3 of the write followed in
cycle 1219. The write path deferred to any read beat that claimed its slice, but the read path
never checked whether a write line was part-way through there. The slice at commit 365df51 marked
both lines unhashable. That happened twice in the run, and the same case lost tensor 115 in
``+test=random +seed=3`` in the four-state simulator.

Each data path now keeps a register per slice that is set while one of its lines is part-way
through there. A write line starts on a slice only when no read line is part-way through and no
read beat claims it. A read beat neither goes to nor claims a slice that a write line holds, and
the data select still follows the registered claim. The slice now tolerates read and write beats
that alternate, but the top keeps to one line a slice at a time, as the interface specification
(Slice ports) states.

We also checked the top's registers and macro words that have no reset. Each is read only under a
valid bit that has one (AXI payloads, skid and queue entries, the result and update registers,
``int_entry`` and the table data register, the MAC forward match, the poison response bits) or is
loaded every cycle from such state (bank and forward selects, ``close_tensor``).

Assertions before reset
-----------------------

Runs of the twelve bench tests from random start states (``+verilator+rand+reset+2``) stopped on
the top's assertions before the reset had acted, for example::

   [3000] %Error: mee_write_path.sv:239: Assertion failed in mee_tb.dut.u_write_path

Over 40 random starts of ``+test=reset_both`` at commit 365df51, 15 runs stopped first on a top
assertion (integrity 4, read path 5, write path 6) and 21 on a slice assertion. Checks that are
gated by ``rst_n`` alone start at once when the reset synchronizer's random state reads 1. A flag
that the first reset cycle sets was not enough either. A random synchronizer can give a single
low cycle before the real reset, which resets the top but not the slices, whose reset arrives
two cycles later, and the one-hot checks of the return paths then met unknown slice outputs in 4
of 40 starts. Each checking unit of the top now counts reset cycles in variables read only by its
assertions and enables its checks after three consecutive reset cycles. Synthesis drops these
variables, with a FLOW-061 warning for each about the start value.

Controller read errors
----------------------

A read beat with ``mc_rresp`` not OKAY now sets ``xf_bad`` on its beat into the slice, and its
NoC beat carries SLVERR (the R input register keeps one error bit instead of the response).
The smoke bench has a third pass, a read pass with SLVERR on beat 2 of line 3. It checks SLVERR on
that NoC beat alone, the plaintext of every other beat, and poison 1 with open 0 after the close.
The committed top fails this check with poison 0.

Unknown port outputs after reset
--------------------------------

``mc_wlast``, ``noc_rlast``, ``noc_bresp`` and ``noc_rresp`` come from the output registers of
queues that had no reset. The queue takes a parameter for a number of low output bits that are
reset, with its output clock gate enabled during reset, and the three port queues reset their
last, strobe and response bits. The four-state check of ``scripts/xcheck.py`` on the synthesized
netlist with the slice's routed netlist found 2,400 unknown samples before the change and none
after. It passes on the placed netlist too. The smoke bench now also checks these outputs from the
fifth cycle of reset on.

Throughput
----------

With the first three fixes the workload ran at 5.86 cycles a line on the slice of commit 365df51,
and with the slice of commit 7627473 the committed top ran at 5.31. A trace of one run showed
where the cycles went. The bench offers requests faster than the engine can take them, and the
top accepted every read at once, about 96 lines in the first 130 cycles. Each slice then held
about 24 lines waiting for keystream, while the controller returned their data within 8 to 40
cycles. The R input register is single, so its head beat waited for a keystream hundreds of cycles
away, the write path waited for its head line, and ``mc_rready`` fell. The lanes stood idle once
the reads were done, because the writes had been held at the port by the full write-order queue
(16 lines) and now came through it one at a time.

.. list-table:: Steady-state window of the workload, on a working revision of the slice between the two commits
   :header-rows: 1

   * - measure
     - before
     - after
   * - window length for 160 lines (cycles)
     - 903
     - 704
   * - lane use, waves per slice, blocks a wave
     - 0.70, 66 to 69, 2.83
     - 0.97, 68, 3.00
   * - cycles with the R head waiting for its keystream
     - 312
     - 200
   * - cycles with the R path stopped by ``hash_busy``
     - 271
     - 139
   * - cycles with the write head held by a read claim
     - 398
     - 260
   * - cycles from a write's keystream to its first beat (mean)
     - 78
     - 47

The dispatch rotation now also skips a slice that holds three lines still waiting for their
keystream (``WAIT_LIMIT`` of ``mee_tag_alloc``). Three lines (15 blocks) keep its waves full, and
later requests wait at the NoC port, where the AW and AR channels take turns. A line's keystream is
then ready about when the controller returns its data. The count saturates at the limit and is
taken in two register steps, by groups of eight tags and then by slice, and the second step adds
the slice's allocation of the previous cycle. A single-cycle count of 32 tags left 0.7 ps of
slack in synthesis. Limits of 2, 3, 4 and 6 gave 4.45, 4.43, 4.84 and 4.99 cycles a line on one
slice revision. Without the limit the other fixes alone gave 5.18.

Timing after the changes
------------------------

The first placement after these changes missed by 8.6 ps on the MAC entry's close select, which
took the last-item flag from the tensor table at the west edge to all 128 bits at the east edge::

   u_tensor_table.int_entry_last$_DFF_P_/CLK   0.00
   load_slew10123/Y (BUFx3_ASAP7_75t_R)      696.78
   u_integrity.queued_mac[9]$_DFF_P_/D       942.83   -8.59 (VIOLATED)

The update register now holds the reference, the fold and the close flags, and the select stands
behind it, in front of the MAC write data. The forward to a result two or three cycles behind
takes the entry before any close. Such a result finds its pass closed and writes nothing, because
an open of the tensor waits while that update is in the update register. A new assertion checks
that no result in a pass ever used a forwarded closing entry. A version that also compared the
closed forms on the forward path missed by 38.4 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - workload, cycles a line (bound 5.0)
     - 5.69 (slice 365df51), 5.31 (slice 7627473)
     - 4.39
   * - workload with pass opens in the window
     - 5.35, 5.08
     - 4.29
   * - workload over seeds 1 to 16, mean and worst
     - 5.31 and 6.13 (slice 7627473)
     - 4.28 and 4.51
   * - read passes of the workload
     - poison kept on tensors 10 and 11
     - cleared
   * - top assertions firing from random starts
     - 15 of 40 runs
     - 0 of 120 runs
   * - unknown control output samples, 600 cycles after reset
     - 2,400
     - 0
   * - request to keystream, read beat to plaintext (cycles)
     - 28, 6
     - 28, 6
   * - synthesis: cells, registers, area (um2)
     - 20,940, 6,556, 7526.3
     - 21,615, 6,595, 7581.9
   * - 3_place worst slack, WNS, TNS at SS (ps)
     - +21.3, 0.0, 0.0
     - +1.7, 0.0, 0.0
   * - placed cells, SLVT share, cell area
     - 30,101, 4.5%, 4699.2 um2
     - 31,115, 4.7%, 4770.2 um2

The closest endpoints are the version select into ``u_integrity.queued_entry[63]`` (+1.7 ps)
and the result arbitration's ``next_slice`` (+2.0 ps), both paths that the earlier timing
record lists. Placement moves these by about 20 ps from one synthesis to the next.

Checks run
----------

- All twelve bench runs pass with the slice of 7627473 in Verilator, from a zero start and from
  random starts 1 to 5, and in the four-state simulator. ``+test=random`` passes seeds 1 to 20 in
  both. With the slice of 365df51 the same runs pass except ``+test=random +seed=3``, whose
  interleaving fault is in that slice.
- The sign-off command's design and bench groups pass every run. Its only failure is the pending
  row for the workload, which no longer covers a failure.
- The smoke bench passes in Verilator, from a zero start and from random starts 1 to 20, and in the
  four-state simulator. With the committed top it fails on the unknown outputs and on the read
  error.
- RTL lint is clean, and the synthesized netlist is equivalent to the RTL.

Not checked
-----------

- The top was placed against the slice views from its earlier layout, not from commit 7627473.
  Clock tree, routing, hold and the gate-level bench runs were not repeated.
- From random start 16 of ``+test=reset_both`` a slice assertion (``install_only_when_idle``)
  still fires in cycle 6, and in the four-state simulator's two-state random mode with seed 1
  slice assertions fire at the first edge.
- The bench has no read error inside a pass. Only the smoke bench covers that case.
