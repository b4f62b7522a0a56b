Slice fixes from the top-level testbench
========================================

The top-level testbench found four faults in the slice RTL. We fixed them in the hash unit, the
tag status and the slice's assertions, and sped up the hash engine on the way, because the fix of
the first fault raised the hash unit's back-pressure. Every run below uses the committed top RTL
unless it says otherwise.

Interleaved lines still folded
------------------------------

``+test=random +seed=3`` cleared the poison of tensor 102 after a read pass whose lines the
controller had interleaved with other lines of their slices, and ``+seed=32`` did the same for
tensor 123::

   BENCH FAIL cycle 1090 test random: tensor 102: poison 0 after the pass, expected 1
   BENCH FAIL cycle 879 test random: tensor 123: poison 0 after the pass, expected 1

A trace of the slices' beats showed the same case in both seeds. Each pass line was interleaved
with a read outside any pass (tensor 112 in slices 0 and 1 for seed 3, tensor 107 in slice 1 for
seed 32). The hash unit judged interleaving only among the beats that it hashed, and a read
outside a pass never reached it, so the pass line was hashed and folded.

The same detector also failed the other way, because it took the beats of both directions as one
stream. The top merges its read and write data paths onto one beat port, so in normal traffic a
read line can arrive between two beats of a write line. In the workload a whole read line of
tensor 11 arrived between blocks 2 and 3 of a write line of tensor 20 in slice 3, and both lines
were marked unhashable. That is why the workload's read passes kept poison on tensors 10 and 11,
with or without a random start state.

The specification (Lines in a pass) and the interface specification (Meeting requests) make a
line unhashable when its R beats are interleaved with those of another line of the same slice,
whether or not that line is in a pass. We now detect interleaving for each direction separately
and over every beat, in a pass or not. Each direction keeps the line of its last beat until that
line's block 3, and a beat of another line of that direction marks both lines. Read and write
beats may alternate without effect.

The beat buffer no longer feeds the engine in arrival order. A beat goes to the lowest free of
its 16 entries and is found again by tag and block. Only beats of lines that can still be hashed
are kept. A line marked unhashable loses its stored beats in the next cycle, and from then on its
flag keeps its later beats out. A line joins a queue of whole lines when its block 3 is kept, and
the engine starts only such lines. A partial line can wait at most for the controller, and the
top may hold its next beat back with ``hash_busy``. An engine that waited for that beat could
deadlock while the buffer filled with other lines. More than eight entries in use always include
one whole line, because each direction has at most one partial line that can still be hashed.
An unhashable line never reaches the engine, so the tag status finishes it on its fourth beat.

Assertions before reset
-----------------------

From a random start state the slice's assertions fired before any reset, for example::

   [1000] %Error: mee_slice_round_keys.sv:101: Assertion failed in
   mee_tb.dut.u_slice0.u_round_keys.install_only_when_idle

The old ``disable iff (rst_n !== 1'b1)`` only helps from X, and a two-state random start gives
``rst_n`` as 1. Each unit with assertions now has a ``checks_on`` flag with a start value of 0,
which the first cycle of reset sets, and every check is disabled until then. The flag is read only
by the checks, so synthesis drops it, with one FLOW-061 warning for each unit about the start
value. In a separate four-state simulator run, a forced violation before reset stayed quiet and the same violation
after reset fired ``install_only_when_idle``.

Read passes from a random start
-------------------------------

In the workload with ``+verilator+rand+reset+2`` the read passes kept poison on tensors 10 and 11.
We found the same failure from a zero start, and the cause was the alternation of read and write
beats described above. We checked every register and macro word that the slice reads for a write
before the read: the mask store (read only after ``mask_ready`` or a hash), the H registers
(written by the hash-key request of the install before any line of the slot), the beat buffer
(now valid bits with reset), the tag entries and kinds (read only under flags with reset), the
keystream buffer (read only under ``ks_ready``), the engine operands (loaded at start) and the
output register of the lanes. We found none read before it was written. After the fix both read
passes clear poison from random starts 1 to 6.

Bad read beats
--------------

A read beat with ``xf_bad`` set marks its line unhashable and sets its error flag exactly as a
bad write beat does, and the hash unit now keeps no beat of it. The top sets ``xf_bad`` only on
the failing read beat, so the flag stays set until the tag is freed. The unit testbench now puts
one bad beat on some read lines and checks ``res_fold`` 0 and ``res_error`` 1 for them. The
top-level testbench's controller error sits on a read outside a pass, so it does not check the
fold.

Hash engine
-----------

With whole lines only, the workload's steady state fell from 5.69 to 6.50 cycles per line.
The old figure was too good, because lines marked unhashable by mistake were skipped. In the
probe of the workload, ``hash_busy`` was high in up to 138 of 2,000 cycles in one slice, and
the top stops every read beat while any slice is busy. With a 32-entry buffer the figure was 5.60,
which showed that back-pressure set it. We did not enlarge the buffer. Instead the engine's last
product now goes to a value register of its own, and the next line starts in that cycle. A line
takes 11 cycles instead of 13, and the multiplier works in every cycle while whole lines wait.
``hash_busy`` then stayed high in at most 79 of 2,000 cycles. The new worst placed path runs
from the accumulator through the multiplier into that register::

   Startpoint: u_hash.acc_q[33]$_DFFE_PP_
   Endpoint: u_hash.value_q[57]$_DFFE_PP_
                                    35.76   slack (MET)

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``+test=random``, seeds 3 and 32
     - poison cleared (fail)
     - pass
   * - ``+test=random``, seeds 1 to 80, zero and random start
     - not run
     - 160 of 160 pass
   * - twelve runs, zero start
     - 11 pass, workload keeps poison, 5.69 cycles per line
     - 11 pass, workload 5.31 cycles per line (bound 5.0)
   * - twelve runs, random starts 1 to 6
     - slice assertions fire before reset
     - 11 pass, workload on its figure alone
   * - sign-off bench with the top RTL in progress
     - not run
     - 12 of 12 runs pass, 4.28 and 4.40 cycles per line
   * - twelve runs with a later copy of that top RTL, random starts 1 to 3
     - not run
     - 12 of 12 pass each time, 4.39 and 4.29 cycles per line
   * - unit testbench, Verilator seeds 1 to 5, the four-state simulator and three random starts
     - passed without the new phases
     - pass
   * - synthesis (cells, registers, area)
     - 39,002, 10,871, 7,398.6 um2
     - 39,954, 10,963, 7,514.1 um2
   * - placement at SS (``mee_slice_func.sdc``)
     - WNS -1.6 ps, TNS -1.6 ps
     - WNS 0.0 ps (worst slack +35.8 ps), TNS 0.0 ps
   * - placed cells, SLVT share, utilization
     - 44,272, 13.0%, 57.8%
     - 43,257, 16.4%, 58.1%

The unit testbench's new phases send a pair of lines with alternating beats, eight pairs each.
Its counts were as follows:

.. list-table::
   :header-rows: 1

   * - pair
     - folded
     - counted only
   * - read in a pass and write in a pass
     - 16
     - 0
   * - two reads in a pass
     - 0
     - 16
   * - read outside a pass and read in a pass
     - 0
     - 8
   * - two writes in a pass
     - 0
     - 16
   * - read in a pass with one bad beat (eight lines)
     - 0
     - 8

Not checked
-----------

- With the committed top RTL the workload misses its figure (5.31 cycles per line against 5.0).
  With the top RTL now in progress it passes (4.28).
- From a random start with the committed top RTL, ``reset_both`` stops on an assertion of the
  top's read path that fires before reset (``mee_read_path.sv:299`` at 1,000 ps). We ran those
  random starts against a copy of the committed top with its assertions removed, and every run but
  the workload's figure passed. The top RTL in progress no longer stops there.
- The flow was run through placement only. Routing, the gate-level simulation, the equivalence
  check of the new netlist and sign-off of the slice were not run, so the routed slice record no
  longer matches this RTL.
- The four SV-276 warnings of the lint on the output register's head select in
  ``mee_slice_keystream.sv`` are unchanged.
