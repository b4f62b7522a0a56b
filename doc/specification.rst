==========================
Walhalla-MEE specification
==========================

Walhalla-MEE is the inline memory encryption engine for one LPDDR5-6400 x16
channel of the secure inference accelerator. It sits between the NoC and the
LPDDR5 controller. Every 64-byte line that passes through it is encrypted with
AES-128 in counter mode, and every line that belongs to a tensor under check
is hashed into a running fold for that tensor. The fold decides the tensor's
poison bit, which the DMA engine reads before the tensor may leave the card.
The die carries sixteen copies, one per channel, so area is die cost.

The engine is built in ASAP7 at 1.0 GHz as a top level ``mee`` with four
hardened slices ``mee_slice`` (instances ``u_slice0`` to ``u_slice3``). The
top holds the ports, the tensor and MAC tables, dispatch, the data paths, the
integrity unit and the key install. Each slice holds AES round lanes, a
keystream buffer and a hash unit.

.. code-block:: text

                NoC (noc_*, AXI4 slave)
                 AW, W |  ^ R, B
                       v  |
  root of trust  +--------------------+  rq_*, rk_*, xf_*  +--------------+
  key_load_* --->| request unit,      |------------------->| u_slice0 to  |
                 | tables, dispatch,  |                    | u_slice3:    |
  DMA engine <-->| data paths, key    |<-------------------| lanes,       |
  poison_*       | load, integrity    |    xo_*, res_*     | keystream    |
                 +--------------------+                    | buffer, hash |
                       |  ^                                +--------------+
                 AW, W v  | R, B
              LPDDR5 controller (mc_*, AXI4 master)

A request is one aligned line. The request unit checks it, looks up the
tensor in the tensor table and hands the line to one slice, which computes the
line's four keystream blocks into its keystream buffer. Write data from the
NoC and read data from the controller are sent through the same slice, which
XORs them with the keystream. The ciphertext, in both directions, is also
hashed in the slice, and the masked line hash goes back to the integrity unit,
which folds it into the tensor's entry of the MAC table.

Function
========

Requests
--------

A line request is an AXI4 INCR burst of four 128-bit beats with full strobes,
at a 64-byte aligned 40-bit byte address, with an 8-bit ID. The user field
carries the tensor (9 bits, 512 tensors) and the key slot (2 bits, four
slots). The write user field also carries a configuration flag, which turns
the write into a configuration packet (see `Passes`_). The port-level encoding
of every field is given in the interface specification.

A request of any other shape is answered with SLVERR and is not forwarded.
A read answered this way returns ``arlen`` + 1 beats of SLVERR, and a write
takes all its W beats before its B.

Encryption
----------

Each 16-byte block of a line is XORed with its own keystream block, which is
AES-128 of a counter block made from the tensor, the tensor's version, the
line address and the block index (see `Counter block`_). The version comes
from the tensor table and is never fetched from DRAM.

The version that a line uses depends on the pass:

- a write line is encrypted with the pass version, which is the table version
  plus one,
- a read line is decrypted with the table version, whether it belongs to a
  read pass or not.

A write is accepted only inside an open write pass. A write outside one is
answered with SLVERR and not forwarded, because the only version it could
use is the table version, and rewriting a line under a version that has
already been used repeats that line's keystream.

Integrity check
---------------

The check is tensor-granular with delayed verification, as in the TensorTEE
paper ("TensorTEE: Unifying Heterogeneous TEE Granularity for Efficient Secure
Collaborative Tensor Computing", section "Delayed Verification for Tensor-Wise
MAC"). Lines are returned to the NoC before the check is done, and the
tensor's poison bit says whether the check has passed.

A write pass builds the tensor's reference MAC from the lines as they are
written. A later read pass builds the same fold from the lines as they are
read back and compares it with the reference. A match clears poison. Every
other outcome, including an unfinished pass, leaves poison set.

Counter block and hash
======================

AES follows FIPS 197. A 128-bit vector maps to AES bytes with byte 0 in bits
[127:120]. The first key word loaded is key[127:96].

Counter block
-------------

.. list-table:: Counter block, 128 bits
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - content
   * - [127:126]
     - domain
     - 0 data, 1 line mask, 2 pad, 3 hash key
   * - [125:117]
     - tensor
     - tensor ID from the request's user field
   * - [116:69]
     - version
     - the version used (see `Encryption`_)
   * - [68:35]
     - line address
     - byte address [39:6]
   * - [34:33]
     - block
     - block index 0 to 3 within the line
   * - [32:0]
     - zero
     -

.. list-table:: Blocks by domain
   :header-rows: 1
   :widths: 15 40 45

   * - domain
     - fields set
     - result used
   * - data (0)
     - tensor, version, address, block k
     - keystream block k, all 128 bits
   * - line mask (1)
     - tensor, version, address, block 0
     - M = bits [63:0] of the AES output
   * - pad (2)
     - tensor, version, address 0, block 0
     - P = bits [63:0] of the AES output
   * - hash key (3)
     - domain only, all other bits 0
     - H = bits [63:0] of the AES output, one per key slot

Beat k of a line is XORed with keystream block k as a 128-bit vector, so AES
byte 0 (bits [127:120]) covers byte lane 15 of the beat.

The domain field keeps data, mask, pad and hash-key blocks apart. The tensor
field keeps tensors apart under one key: two tensors at the same version and
line address no longer share a counter block. Versions restart at 0 after a
core reset, so we require that every key loaded after a core reset is new.
With both rules no keystream block encrypts two different plaintexts, as
long as a write pass writes each line once (see the interface specification,
Meeting requests).

Line hash
---------

The hash is a polynomial hash in GF(2^64) with the reduction polynomial
x^64 + x^4 + x^3 + x + 1. Bit i of a 64-bit word is the coefficient of x^i,
with no bit reflection.

The hash runs over ten words in Horner's rule, keyed by H of the line's key
slot:

- w1 to w8, the ciphertext of the line, where beat k gives
  w(2k+1) = data[63:0] and w(2k+2) = data[127:64],
- the line address (byte address [39:6]) zero-extended to 64 bits,
- the version used, zero-extended to 64 bits.

Starting from acc = 0, each word x gives acc = (acc XOR x) * H. The result is
w1 H^10 + w2 H^9 + ... + w8 H^3 + address H^2 + version H.

The line value is the hash multiplied by the line's mask M, an eleventh
multiplication. The mask is secret and differs for every tensor, version and
line address.

The mask is needed because the fold is an XOR. Without it the hash is linear
in the ciphertext, so the same bit flip made in two lines of one tensor adds
the same term twice and cancels, and swapping the ciphertexts of two lines
leaves the XOR of their hashes unchanged. With a secret mask per line, each
change is multiplied by a different unknown value, so such pairs no longer
cancel. The mask costs a fifth AES block per line, which is why each slice
has three round lanes (see `Throughput`_).

Fold and close
--------------

The fold of a pass is the XOR of the line values of its hashed lines and of
the pad P of the pass. The pad is AES of the pad-domain block of the tensor
and the pass's version, so the fold cannot be computed without the key. It is
folded like a line, and a pass closes after its line count plus one item, in
any order.

- At the close of a write pass the fold becomes the reference MAC and the
  version is committed (table version plus one).
- At the close of a read pass poison is cleared if the fold equals the
  reference MAC and kept otherwise.

A write pass leaves poison set, so a tensor is released only after a read
pass over all of its lines has matched.

Tables
======

Both tables are at the top, each as two single-port macros banked by tensor
bit 0 (bank = tensor[0], row = tensor[8:1]).

.. list-table:: Tensor table entry, 64 bits (two 256x64 macros)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [63:16]
     - version
     - committed version of the tensor
   * - [15:2]
     - lines remaining
     - items still to fold in the open pass (lines plus the pad), 0 when no
       pass is open
   * - [1]
     - pass mode
     - 1 write pass, 0 read pass, valid while lines remaining is not 0
   * - [0]
     - poison
     - 1 while the tensor has not passed a read check

.. list-table:: MAC table entry, 128 bits (two 256x128 macros)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [127:64]
     - reference MAC
     - fold of the last closed write pass
   * - [63:0]
     - running fold
     - fold of the open pass

A pass is open exactly when lines remaining is not 0. After a core reset the
top writes every entry of both tables (version 0, lines 0, mode 0, poison 1,
MAC and fold 0), one row of each bank a cycle, which takes 256 cycles.

Table writes take a macro's single port ahead of lookups and poison queries,
and a queued table write is written no later than the cycle after it is
queued. A read-modify-write on either table forwards its result to the next
one on the same tensor, so results that meet on a tensor are applied one
after the other. A lookup of the write channel never overtakes a table write
made by the write channel.

Passes
======

A pass is opened by a configuration packet, a write on the NoC port with the
configuration flag set. Its operation and line count ride in the AW address,
so it takes effect in AW order with the writes around it. Its single W beat
carries nothing and is dropped. The packet's field layout is given in the
interface specification (Configuration packets).

Opening a pass
--------------

An open that is not refused:

- writes the tensor entry with lines remaining = count + 1, the pass mode and
  poison 1, leaving the version as it is,
- clears the running fold,
- dispatches a pad request for the tensor to a slice, with the packet's ID.

The packet's B is returned only after its pad has been folded and that table
update queued. The pad can wait behind a busy slice, and without this rule a
write pass could close long after the B of its last line.

.. list-table:: Refusals of a configuration packet (SLVERR, nothing changes)
   :header-rows: 1
   :widths: 45 55

   * - condition
     - note
   * - wrong shape (``awlen`` not 0, ``awsize`` not 4, ``awburst`` not INCR)
     -
   * - operation 2 or 3
     - only 0 (write pass) and 1 (read pass) are defined
   * - line count 0
     -
   * - line count 16,383
     - count + 1 must fit the 14-bit lines field
   * - a pass is open on the tensor
     - lines remaining is not 0
   * - the key slot has not been loaded since the core reset
     -
   * - write pass while the version is 2^48 - 1
     - the pass version would wrap

Lines in a pass
---------------

.. list-table:: Handling of a line by the tensor's state at its lookup
   :header-rows: 1
   :widths: 25 25 50

   * - line
     - tensor state
     - handling
   * - write
     - write pass open
     - encrypted with the pass version, forwarded, hashed and folded
   * - write
     - anything else
     - SLVERR, not forwarded
   * - read
     - read pass open
     - decrypted with the table version, hashed and folded
   * - read
     - anything else
     - decrypted with the table version, not folded

Any request that names a key slot not loaded since the core reset is answered
with SLVERR and not forwarded.

Strobes are checked beat by beat. From the first beat of a write line without
full strobes, that beat and the rest go to the controller with strobes low.
The line is answered with SLVERR and is counted by its pass but not folded,
so the pass closes and its later read check fails.

A line whose R beats from the controller are interleaved with those of
another line of the same slice is still decrypted correctly, but is counted
without being folded, so its pass keeps poison set.

Results
-------

Each line in a pass, and each pad, returns one result from its slice to the
integrity unit, which applies it as follows.

.. list-table:: Integrity unit, per result
   :header-rows: 1
   :widths: 30 70

   * - tensor state
     - action
   * - lines remaining = 0 (closed meanwhile)
     - nothing changes, and a write line's or packet's B is SLVERR
   * - lines remaining > 1
     - fold ^= value if the result is foldable, lines remaining -= 1
   * - lines remaining = 1
     - as above, after which the pass closes (see `Fold and close`_)

The B of a write line in a pass needs both the controller's B for the line
and the result's table update. It is returned after that update has been
queued, and it is SLVERR after a bad strobe or a controller error.

Completion of a write pass
--------------------------

The writes of a pass are complete when the configuration packet's B and the
B of every line have returned. Each of these is sent only after its own table
update is queued, so by the last of them the close has been queued too.

In the base revision a lookup does not see a table write that is still
queued. A read of the tensor whose ``noc_ar`` handshake falls in the cycle of
the pass's last B handshake, or in either of the two cycles after it, can
still use the version from before the close. A read accepted in the third
cycle after that B or later uses the committed version. The same holds for
every other lookup of the tensor in that window, configuration packets and
poison queries included. This stale window of at most two cycles is covered
today by the command processor's 16-cycle fence between a tensor's last write
and its next read.

The ECO revision removes the window. A lookup that matches a table write
still in flight takes that write's version, line count and poison bit, by a
bypass at the tensor-table read data.

Keys
====

The root of trust loads a 128-bit key into one of four slots as four 32-bit
words on ``key_clk``, first word key[127:96]. The slot given with the fourth
word is used.

Handshake
---------

After the fourth word the key front end holds the key and slot and raises a
request to the core. The request and its acknowledge cross through two-flop
synchronizers (``mee_sync``). The held key and slot are qualified data, which
stay constant from before the request rises until the handshake ends.

- On the first cycle that the core sees the request high while it holds no
  pending key, it copies key and slot into its own registers and raises the
  acknowledge.
- The acknowledge stays high until the install of that key is complete and
  the request has been seen low.
- ``key_load_ready`` is low from the fourth word until the synchronized
  acknowledge has been seen high and then low again. When it returns high the
  key is installed, unless a core reset came in between.

A second key load therefore cannot overwrite a key that is still waiting for
its install: its words are not taken until the first install is complete.

Install
-------

The install runs in this order:

#. ``noc_awready`` and ``noc_arready`` are held low.
#. The top waits until the request unit holds no accepted request and every
   tag of every slice is free.
#. The key is expanded, one round key a cycle with four S-boxes, and each
   round key is broadcast to all four slices (11 cycles).
#. One hash-key request is dispatched to each slice, which computes H for the
   slot.
#. The slot is marked loaded and the ports reopen.

Requests accepted before the install use the old key, and those accepted
after it use the new one. Waiting for every tag to be free means that every
line accepted before the install has been hashed with the old H before H
changes. The hash-key request is queued ahead of every later line of the
slice, so H is written before such a line reaches the hash unit.

The wait is not bounded by the engine alone. A read tag is freed only after
the controller has returned the line and its four beats have gone out to the
NoC, and a write tag only after the controller's B. The install therefore
waits for every read and write outstanding at the controller, up to 128
lines, and for the NoC master to take their R beats and B responses. After
the last of these it adds at most the hash and fold of the last line, the
11 expansion cycles and the hash-key dispatch. W beats, R beats, B responses
and poison queries continue while the install waits.

Loading a slot that an open pass uses makes that pass fail its check, since
its later lines are encrypted and hashed under the new key.

Poison query
============

The DMA engine asks for a tensor's state through the ``poison_*`` port. The
request is read through the tensor table's arbiter, and the response returns
the poison bit and an open bit (lines remaining is not 0) from that same
table read. Poison is final only when the open bit is 0. A response with the
open bit set means that the pass has not finished, not that it has failed.

Pipeline
========

Request to keystream
--------------------

The first table gives the uncontended path from a read or write request to
the line's last keystream block. Each stage names the register loaded at the
end of the cycle. A wave is a group of up to three blocks of one key slot
that run ten rounds together in the slice's three lanes, one round a cycle.

.. list-table:: NoC request to the line's last keystream block (bound 29)
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - 0
     - ``noc_ar`` or ``noc_aw`` handshake, NoC input register
   * - 1
     - tensor-table address, with the ID, slot and tag checks in parallel
   * - 2
     - table data register (the ECO bypass mux stands in front of it)
   * - 3
     - slice input register, driven from the table data register and the tag
       allocation
   * - 4
     - wave issue, round keys 0 and 1 read
   * - 5
     - prewhitening (counter block XOR round key 0), key register
   * - 6-15
     - first wave: blocks 0, 1 and 2
   * - 16-25
     - second wave: block 3, the line mask and one block of the next queued
       request of the slot (round keys read from cycle 14)
   * - 26-27
     - keystream buffer writes of block 3 and the next request's block
   * - 28
     - ``ks_ready`` of the tag visible at the top

The last data block is written by the end of cycle 27 at the latest, so
``ks_ready`` is seen in cycle 28. The top has no dispatch register of its own,
and the slice's input register takes that role. A register added anywhere on
this path uses one of the cycles left to the bound.

The lanes' output register must take a whole wave at once (three blocks),
because the second wave loads its prewhitened blocks in the same cycle that
the first wave finishes. The mask goes to the hash unit and not to the
buffer.

Controller read beat to plaintext
---------------------------------

.. list-table:: Controller read beat to NoC plaintext (bound 6)
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - 0
     - ``mc_r`` handshake, controller input register (south strip)
   * - 1
     - slice keystream request register (``xf_*``)
   * - 2
     - keystream buffer read
   * - 3
     - slice output register, beat XOR keystream block (``xo_*``)
   * - 4
     - top return register
   * - 5
     - ``noc_r`` output register

Plaintext is on ``noc_rdata`` in cycle 6, so this path has no spare cycle.

Measurement
-----------

The testbench measures both latencies at the ports, counting in ``core_clk``
cycles, where the cycle of a handshake is the one at whose end valid and ready
are both high.

- Read beat to plaintext: the cycle of a ``noc_r`` beat minus the cycle of
  the ``mc_r`` handshake of the same beat, for a beat whose keystream is
  already ready and with ``noc_rready`` high. It must be at most 6.
- Request to keystream: with a controller that returns the data at once, the
  cycle of the line's first ``noc_r`` beat minus the cycle of its ``noc_ar``
  handshake minus the read-beat latency above. It must be at most 29.

The second figure can only overstate the keystream latency, because a beat
that waits before the controller input register adds its wait. The stages
above give 27 or 28, depending on whether the top sends the waiting beat on
the first cycle that ``ks_ready`` is visible or one cycle later.

Write path
----------

W beats are taken in AW order. A beat waits until its line's keystream is in
the slice's buffer, then passes through the slice's XOR like a read beat, and
its ciphertext goes to ``mc_w`` and into the slice's hash unit. The top sends
a slice one line's ciphertext at a time. No latency bound applies to writes.

Throughput
==========

The target is one 64-byte line per 5 cycles, the channel's 12.8 GB/s, in
steady state of line traffic inside open passes, with reads and writes mixed,
unique IDs and a controller that reorders lines.

Each line needs five AES blocks: four keystream blocks and its mask. A slice
has three lanes (R = 3) and a wave takes ten cycles, so it makes three blocks
per ten cycles. Blocks are packed into waves by key slot, so three lines of
one slot fill five waves, which is 50 cycles per three lines per slice. Four
slices give one line per 4.17 cycles, which leaves a sixth of the wave
capacity (0.2 blocks a cycle at the target rate) in hand. With two lanes a
line would take 25 cycles of one slice, or 6.25 cycles a line over four
slices, which misses the target.

When the key slot changes from line to line and a slice has no other work of
the same slot queued, each line takes two waves (20 cycles of one slice), and
four slices still give one line per 5 cycles, with nothing in hand.

Dispatch sends lines to the slices in rotation by arrival, skipping a slice
with no free tag, so address strides cannot load one slice. The slices hold
128 tags in all, which covers a controller latency of about 600 cycles per
line at the target rate.

The other costs are:

- A pass open costs one pad block, a third of a wave of one slice when the
  wave is shared with blocks of the same slot, and a whole wave when it is
  not. Because of the spare wave capacity, opens take no line throughput
  while waves pack. The workload reports the rate with opens in its window as
  a separate figure.
- A key install costs its drain (see `Install`_), 11 cycles of expansion and
  one hash-key block per slice. Afterwards the pipeline refills in about 28
  cycles before the first line's keystream is ready.
- A request whose ID is already outstanding in its direction waits for that
  transaction, which costs a full round trip per request.
- The hash unit does eleven multiplications a line, so it is about half busy
  at the target rate. A slice buffers ciphertext beats, and the top holds
  ``mc_rready`` low when a slice reports ``hash_busy``.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - frequency
     - domain
   * - ``core_clk``
     - 1.0 GHz
     - everything but the key load front end
   * - ``key_clk``
     - 200 MHz
     - key load front end, asynchronous to ``core_clk``

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold also at the fast corner. Clock uncertainty is 30 ps for
setup and 8 ps for hold. In ``shift`` both clocks run at 100 MHz.

.. list-table:: Port timing (input and output delay, ``func`` mode)
   :header-rows: 1
   :widths: 25 25 50

   * - ports
     - delay
     - reason
   * - ``noc_*``
     - 500 ps
     - north edge, the router is distant
   * - ``mc_*``
     - 380 ps
     - south edge, the controller abuts
   * - ``poison_*``
     - 450 ps
     - west edge
   * - ``key_load_*``
     - 2.0 ns against ``key_clk``
     - west edge

The only crossings are the key handshake (request and acknowledge through
``mee_sync``, with the held key and slot as qualified data) and the resets.
Crossing paths are bounded by ``set_max_delay`` of one ``core_clk`` period
(1.0 ns) with ``set_false_path -hold``.

Clock gates are ``mee_clock_gate`` wrappers around an ICG cell, with test
enable ``scan_en | scan_mode``. Each tag entry of a slice stands behind its
own clock gate. A gate's enable includes its domain's reset, so that the
registers behind it are reset.

Resets
======

There is one active-low reset per clock domain, ``core_rst_n`` and
``key_rst_n``. Each enters through ``mee_reset_sync``, two asynchronous-reset
flops (DFFASRHQNx1) that assert at once and release on the second clock edge.
These two stages are kept off the scan chains and are bypassed by
``scan_mode``. Every other register uses a synchronous reset from its
domain's synchronizer output.

Every valid and ready output of a port is ANDed with the synchronizer output
of its domain. A port therefore closes as soon as its reset is asserted,
before the synchronous reset has reached the logic behind it. No port accepts
a transfer while the logic behind it is in reset, or while the tables are
being initialized for 256 cycles after a core reset.

The slices receive the synchronized core reset through one register stage at
the top and register it once more inside.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum
     - what it must clear
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The reset reaches the slices' logic on the third edge, through the
       top's register stage and the slice's own, and the rest is margin. The
       length holds whether ``key_clk`` runs or not.
   * - ``key_rst_n``
     - 4 ``key_clk`` cycles
     - The front end is cleared on the first edge, and the two acknowledge
       synchronizer stages, which have no reset, are flushed by the clock.

Reset of one domain
-------------------

A reset of one domain leaves the other domain running.

A core reset alone clears the core domain, including all four slices, and
reinitializes the tables (every tensor at version 0, closed, poisoned).
Every key slot becomes unloaded. Transactions outstanding on the NoC and
controller ports are abandoned and get no response, so the NoC master and
the controller are expected to be reset with the core. The key front end
keeps running. A key whose request is still high when the core leaves reset
is installed after the reset. A key whose acknowledge had already reached the
key domain completes its handshake without an install, and its slot stays
unloaded.

A key reset alone clears the front end, drops any words collected so far and
lowers the request. The core keeps running, and traffic continues. A key
already copied by the core is installed from the core's copy, so a slot is
never marked loaded with a partial key. ``key_load_ready`` stays low after the
reset until the synchronized acknowledge reads 0.

Register reset policy
---------------------

Control registers have a synchronous reset: valid bits, handshake and state
registers, counters and pointers, ID outstanding vectors, tag allocation
vectors, ``ks_ready``, slot-loaded flags, the reset register stages and the
table initialization counter. Data registers have no reset and
are qualified by a valid bit that has one: AXI payloads, tag state fields,
lane state, the key register, held and copied keys, H and mask registers, the
ciphertext buffer, hash accumulators and result payloads.
Macro contents are qualified the same way (the tables by their
initialization, the round-key store by the slot-loaded flags, the keystream
buffer by ``ks_ready``).

Test modes
==========

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 20 65

   * - mode
     - ``scan_mode``, ``scan_en``
     - clocks
   * - ``func``
     - 0, 0
     - ``core_clk`` 1.0 GHz, ``key_clk`` 200 MHz
   * - ``shift``
     - 1, 1
     - both at 100 MHz

``scan_mode`` is static and 1 in every test mode. Both mode pins are held by
case analysis in the constraints.

The design has full scan. Every flop is a scan flop except the two stages of
each reset synchronizer and the first stage of each data synchronizer. A
slice has 32 chains and the top has 16 of its own, of which chain 15 holds
the ``key_clk`` domain. Every chain stays in one clock domain, so no lockup
latch is needed, and holds at most 400 flops. The scan ports exist in the RTL
of both levels with their outputs tied low, and the chains are stitched by
location after global placement. The mapping of
the top's scan ports to the slices is given in the interface specification.

Floorplan
=========

Top
---

The top is about 2:1, with its long edges north and south. From west to east
the north strip holds the tensor table, the top logic and the MAC table, and
the four slices stand below it in one row, all in R0, above a south strip for
the controller port.

.. code-block:: text

    west: key_load_*, poison_*          north: noc_* over the middle
   +--------------+--------------------------------------+--------------+
   | tensor table | NoC interface, request unit,         | MAC table,   |
   | key load,    | dispatch, write and read data        | integrity    |
   | expansion,   | paths, return select                 | unit         |
   | poison query |                                      |              |
   +--------------+--+--------------+--+--------------+--+--------------+
   | u_slice0     |  | u_slice1     |  | u_slice2     |  | u_slice3     |
   +--------------+--+--------------+--+--------------+--+--------------+
   | south strip: mc_* port registers and buffers                       |
   +--------------------------------------------------------------------+
    south: mc_*

- The tensor table (two 256x64 macros) stands at the west edge with its pins
  facing east. The key load, key expansion, poison query and the room for the
  ECO bypass are placed beside it, so the ECO cells land next to the
  table's read data register and its pending writes.
- The MAC table (two 256x128 macros, 84 um tall) stands at the east edge with
  its pins facing west, beside the integrity unit.
- The NoC pins are on the north edge over the middle, the controller pins on
  the south edge, and the key and poison pins on the west edge.
- Every signal pin of a slice is on its north edge, on the part facing the
  middle of the strip, so the eight 128-bit slice buses (``xf_*`` and
  ``xo_*`` of four slices) run in the north strip and none runs through a
  channel.
- Traffic between the south and north strips (controller AW, W, B, AR and R)
  crosses over the slices on M7, which the slices leave free.
- The channels between slices are plain and at most 10 um wide.

Macros block M1 to M4, and only M6 runs horizontally over them, which is why
the top's macros stand at the two ends and no bus has to cross them.

Slice
-----

The slice is near-square at 56% starting utilization, counting standard
cells, taps and macros over the core area, with the scan netlist before
placement repair. The figure is high because sixteen copies set die cost.

- The six round-key macros (32x46) form a column along the west edge, with
  their pins facing east into the round lanes.
- The two keystream-buffer macros (128x64) stand along the north edge beside
  the keystream pins, with their pins facing south into the slice.
- The hash unit and its ciphertext buffer sit to the east.
- The macro channels are sized from the macros' pin counts.

The risk in the slice is congestion in the channels beside the round-key
column and at the keystream buffer's pins.

Power grid
==========

A slice builds its grid up to M6 and exposes its supply on M6. The top builds
its grid on M7 and above and drops onto the slices' M6 pins. Static IR drop
is limited to 1.0% in a slice and 2.0% at the top, which together stay within
the 3% per rail of the requirements, because the drops of the two levels add.
The top's grid is fed at assumed bump positions, given in the integration
notes.

.. list-table:: Macro power for the IR analysis
   :header-rows: 1
   :widths: 25 15 20 40

   * - macro
     - power
     - count
     - total
   * - 128x64 (keystream buffer)
     - 1.0 mW
     - 2 a slice
     - 2.0 mW a slice
   * - 32x46 (round keys)
     - 0.4 mW
     - 6 a slice
     - 2.4 mW a slice
   * - 256x64 (tensor table)
     - 1.5 mW
     - 2
     - 3.0 mW
   * - 256x128 (MAC table)
     - 2.5 mW
     - 2
     - 5.0 mW

Cell power for the analysis comes from the workload's switching activity.

Sizes and margins
=================

The figures in this section are estimates built from the kit's cell and
macro sizes. They are derived again from the first synthesis, and the
outline joins the limits at RTL freeze. The SRAM views are typical only, so
every figure that depends on them is an estimate.

Slice cells
-----------

The slice is estimated part by part with R = 3. A scan flop (SDFHx1) takes
0.36 um2, and we take 0.10 um2 for the average other cell.

.. list-table:: Slice estimate
   :header-rows: 1
   :widths: 52 16 16 16

   * - part
     - flops
     - other cells
     - total
   * - three lanes: state, MixColumns, key addition, load mux
     - 384
     - 2,400
     - 2,784
   * - 48 S-boxes, composite field (about 180 cells each)
     - 0
     - 8,640
     - 8,640
   * - counter blocks, version increment, prewhitening
     - 0
     - 600
     - 600
   * - key register and round-key store control
     - 140
     - 200
     - 340
   * - lane output register (one wave)
     - 411
     - 300
     - 711
   * - tag state, 32 tags of about 110 bits, clock gates
     - 3,520
     - 2,600
     - 6,120
   * - line masks, 32 x 64 bits
     - 2,048
     - 800
     - 2,848
   * - request queue and wave scheduler
     - 200
     - 600
     - 800
   * - keystream buffer port, arbiter, ``ks_ready``
     - 52
     - 300
     - 352
   * - XOR path registers (``xf``, ``xo``)
     - 289
     - 250
     - 539
   * - 64 x 64 carry-less multiplier with reduction
     - 0
     - 7,000
     - 7,000
   * - hash accumulator, H of four slots, operand select
     - 320
     - 600
     - 920
   * - ciphertext buffer, 16 beats assumed
     - 2,048
     - 1,000
     - 3,048
   * - input register, results, tag release, reset, control
     - 300
     - 700
     - 1,000
   * - **slice**
     - **9,712**
     - **25,990**
     - **35,702**

This is about 36,000 cells, against the requirements' estimate of 28,000 and
the ceiling of 56,000. The line masks and the ciphertext buffer account for
about 5,900 of the difference. A table S-box costs about 650 cells, and with 48
of them the slice would reach about 58,000 cells, above the ceiling. We
therefore plan on the composite-field S-box, and the single-lane timing run
at the slow corner decides how much SLVT it needs. SLVT is limited to 35% of
cells at each level.

Slice outline
-------------

.. list-table:: Slice area at 56%
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - flops, 9,712 x 0.36 um2
     - 3,540 um2
   * - other cells, 25,990 x 0.10 um2
     - 2,600 um2
   * - clock gates and taps
     - 80 um2
   * - macros: 2 x 16.72 x 21.60 and 6 x 6.08 x 11.20 um
     - 1,131 um2
   * - total
     - 7,350 um2
   * - core at 56%
     - 13,130 um2, about 115 x 115 um

A 32-chain slice with 9,712 flops has about 304 flops a chain, against the
limit of 400.

The slice has 763 pins, all on the north edge. At every second M5 track
(0.096 um) they take about 73 um of the 115 um edge. They are centred on the
edge, because the four slices share one layout in R0 and the outer ends of
``u_slice0`` and ``u_slice3`` lie below the top's macros. The six round-key
macros stack to 67 um along the west edge.

Top outline
-----------

The top's own logic is estimated at about 14,500 cells, of them about 4,500
flops (port registers and skid buffers, ID outstanding vectors of 2 x 256
bits, the integrity pipeline, key copy and expansion). That is about 2,600
um2 of cells beside 4,213 um2 of macros. Its 15 core chains hold about 290
flops each, and the ``key_clk`` chain about 140.

The slice row sets the width: four slices of 115 um and three channels of
10 um give 490 um. At 2:1 the core is about 490 x 245 um. With 115 um for the
slice row and about 10 um for the south strip, the north strip is about 120
um tall, which holds the 84 um MAC-table macros with room for the slice buses
below them. The top's cells fill only a small part of that strip. If the first
global route of the top shows spare tracks, the north strip can shrink toward
95 um (about 2.2:1). The outline is fixed at RTL freeze.

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 20 20 60

   * - edge
     - pins
     - ports
   * - north
     - 449
     - ``noc_*``
   * - south
     - 444
     - ``mc_*``
   * - west
     - 51
     - ``key_load_*``, ``poison_*``
   * - not fixed
     - 294
     - clocks, resets, ``scan_*``

Slice port budgets
------------------

The slice's ports are registered on the slice side. Each budget is the part of
the 1,000 ps period outside the slice, counted from the mean clock arrival at
the registers. The slice keeps the rest less 30 ps of uncertainty. The top's
long paths were sized from a buffered line of RVT cells, timed at the slow
corner with the flow platform's layer resistance and capacitance. With a
BUFx8 every 100 um on M7, 450 um took about 520 ps including the launching
register, and about 570 ps on M6. These budgets are to be confirmed by the
first placement.

.. list-table:: Slice port budgets (``func`` mode)
   :header-rows: 1
   :widths: 20 10 12 12 46

   * - ports
     - dir
     - outside
     - inside
     - basis
   * - ``rq_*``
     - in
     - 650 ps
     - 320 ps
     - table data register at the west edge to ``u_slice3`` (about 450 um)
       plus the slice choice
   * - ``rk_*``
     - in
     - 650 ps
     - 320 ps
     - key expansion at the west edge, broadcast to four slices
   * - ``xf_*``
     - in
     - 650 ps
     - 320 ps
     - controller input register in the south strip or W path in the north,
       up to about 350 um, with the select and the ``ks_ready`` gate
   * - ``bq_*``, ``res_ready``, ``core_rst_n``
     - in
     - 600 ps
     - 370 ps
     - south strip, integrity unit at the east edge, reset stage
   * - ``xo_*``
     - out
     - 550 ps
     - 420 ps
     - to the top return register, about 250 um, with a four-way select
   * - ``ks_ready``, ``xf_ready``, ``hash_busy``
     - out
     - 650 ps
     - 320 ps
     - into the top's beat steering and ``mc_rready``
   * - ``res_*``, ``tag_free``
     - out
     - 650 ps
     - 320 ps
     - integrity unit at the east edge and the tag allocation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.0 ns
     - 5.97 ns
     - ``shift`` at 100 MHz

``ks_ready`` and ``xf_ready`` decide within one cycle whether the top sends a
beat on ``xf_*``. If the top gates ``xf_valid`` with them directly, the path
runs from a slice register through the top back into the same slice, so the
select and gate for each slice stand next to its pins and the path is timed
flat. A top that registers them first keeps the budgets above apart and adds
one cycle to the keystream figure (28, within 29).

Other margins
-------------

.. list-table:: Margins
   :header-rows: 1
   :widths: 45 20 35

   * - quantity
     - value
     - bound
   * - request to keystream
     - 27 or 28 cycles
     - 29 cycles
   * - read beat to plaintext
     - 6 cycles
     - 6 cycles
   * - cycles per line, steady state
     - 4.17
     - 5
   * - flops per chain, slice
     - about 304
     - 400
   * - flops per chain, top
     - about 290
     - 400
   * - time for one round at the slow corner
     - about 920 ps
     - period less 30 ps uncertainty and 5% variation
   * - keystream buffer read to slice output register
     - about 700 ps after the SRAM
     - period less the SRAM's 218 ps clock to output, derated 10%

References
==========

- FIPS 197, Advanced Encryption Standard.
- AMBA AXI protocol specification, AXI4.
- TensorTEE: Unifying Heterogeneous TEE Granularity for Efficient Secure
  Collaborative Tensor Computing, sections "Tensor-wise MAC with delayed
  verification on NPU" and "Delayed Verification for Tensor-Wise MAC".
