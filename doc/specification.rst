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
cancel. The mask costs a fifth AES block for every line in a pass, which is
why each slice has three round lanes (see `Throughput`_). A line outside a
pass is never hashed and takes only its four keystream blocks.

Fold and close
--------------

The fold of a pass is the XOR of the line values of its hashed lines and of
the pad P of the pass. The pad is AES of the pad-domain block of the tensor
and the pass's version, so the fold cannot be computed without the key. It is
folded like a line, and a pass closes after its line count plus one item, in
any order. A line that is counted but not folded contributes 0.

The open writes the tensor's poison bit as 1. While a read pass is open, a
result that is counted but not folded clears that bit.

- At the close of a write pass the fold becomes the reference MAC and the
  version is committed (table version plus one).
- At the close of a read pass poison is kept if the fold differs from the
  reference MAC, if the poison bit is 0, or if the closing result itself was
  not folded, and cleared otherwise.

A read pass that counts a line without folding it therefore closes with
poison kept, whatever the reference MAC left out. In a write pass such a line
is only left out of the reference.

The close also clears the running fold, and so does the table
initialization after a core reset, so every pass starts from 0 and the open
writes the tensor table alone.

A write pass leaves poison set, so a tensor is released only after a read
pass that matches its reference has closed.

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
     - 1 while the tensor has not passed a read check. In an open read pass,
       0 once a line has been counted without being folded.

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
     - fold of the open pass, 0 when no pass is open

A pass is open exactly when lines remaining is not 0. After a core reset the
top writes every entry of both tables (version 0, lines 0, mode 0, poison 1,
MAC and fold 0), one row of each bank a cycle, which takes 256 cycles.

Port of a tensor-table bank
---------------------------

Each bank has one access a cycle. The accesses are served in this order:

#. the table write register, loaded in the previous cycle by a pass open or
   an integrity update,
#. an integrity read,
#. a poison query that has waited three cycles,
#. a lookup of the request unit,
#. any other poison query.

A queued table write therefore takes its bank in the cycle after it is
queued, ahead of every read. The lookup port of a bank is also closed in the
cycle after an integrity read of that bank. A pass open is queued two cycles
after its lookup and an integrity update three cycles after its read, so the
two writers never queue into one bank in the same cycle.

The request unit makes one lookup a cycle for the AW and AR channels
together. When both channels wait, the preference changes every cycle.

A lookup reads the macro as it stands. It does not see a table write queued
in its read cycle or later, and in the base revision nothing forwards such a
write to it. The consequences are given under `Order at the table`_ and
`Completion of a write pass`_.

Integrity read-modify-write
---------------------------

The integrity unit takes one slice result at a time and reads the tensor
entry and the MAC entry of its tensor in the same cycle. Its reads are at
least two cycles apart. The update is formed beside the MAC table, registered
there, and queued into the tensor table's write register one cycle later,
together with the MAC write. The MAC table is written only by the integrity
unit.

A read two or three cycles behind an update of the same tensor takes that
update from the update register, and a read that meets a pass open queued in
its own cycle takes the open's entry from the table write register. A read
four cycles behind finds its bank taken by the write and reads the macro in
the next cycle. Results that meet on a tensor are therefore applied one after
the other, each exactly once.

Passes
======

A pass is opened by a configuration packet, a write on the NoC port with the
configuration flag set. Its operation and line count ride in the AW address,
so it takes effect in AW order with the writes around it. Its single W beat
carries nothing and is dropped. The packet's field layout is given in the
interface specification (Configuration packets).

The packet's AW leaves the AW input register only when its W beat is at the
head of the W input register, the W beats of every earlier write have gone,
and no earlier AW is still between its lookup and its decision. It takes its
W beat then.

Opening a pass
--------------

An open that is not refused:

- writes the tensor entry with lines remaining = count + 1, the pass mode and
  poison 1, leaving the version as it is,
- dispatches a pad request for the tensor to a slice, with the packet's ID.

The running fold is already 0 (see `Fold and close`_).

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

Order at the table
------------------

These rules keep the write channel in order with its own table writes:

- An AW waits in its input register while a configuration packet is between
  its lookup and its decision. It is stalled, not forwarded, and looks the
  tensor up once the open's table write has been queued, so a line sent in
  the cycle after its open belongs to the pass.
- A pass open waits while an integrity update of its tensor is between its
  table read and its table write, and then reads the entry with the update
  written. An open looked up before the closing result's table read still
  finds the pass open and is refused.
- A write line whose lookup missed a write-pass close of its tensor (queued
  in the lookup's read cycle or the next) is answered as a line outside a
  pass, with SLVERR, and is not forwarded.

Reads have no such checks. A read and an open of the same tensor are ordered
only by the NoC master (see `Reads around an open`_).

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
The line is answered with SLVERR and is counted by its pass but not folded.
The pass therefore closes without it, and its reference MAC leaves the line
out. A later read pass that reads the line keeps poison because its fold
differs, but a read pass over only the other lines, with its count set to
match, can clear poison.

A controller error on a read beat (``mc_rresp`` not OKAY) is returned to the
NoC as SLVERR on that beat, and the line is counted but not folded, so a read
pass that holds it closes with poison kept (see `Fold and close`_). A
controller error on a write (``mc_bresp`` not OKAY) makes the line's B
SLVERR, and the line is still folded.

A line whose R beats from the controller are interleaved with those of
another read line of the same slice, in a pass or not, is still decrypted
correctly, but is counted without being folded, so its read pass closes with
poison kept, whatever the reference MAC left out.

Reads around an open
--------------------

A read and a configuration packet of the same tensor travel on different
channels, so a read sent before the packet can be looked up after the open.
In a read pass such a read is counted and folded as a line of the pass, which
then closes one item early, and across a write pass it is decrypted with
either version. The NoC master must therefore send an open only when no read
of the tensor is outstanding, and send the reads of a read pass only after
the packet's B.

Lines beyond the count
----------------------

Sending more lines in a pass than its count is a programming error of the
NoC master, and no hardware tracks it. The pass closes after count + 1
results, whichever come first. A result that arrives when no pass is open
changes nothing, and a write line's B is then SLVERR. A result that arrives
after the tensor's next pass has opened is folded into that pass, whose fold
then mismatches, so the tensor stays poisoned until a correct write pass and
read pass.

Results
-------

Each line in a pass, and each pad, returns one result from its slice to the
integrity unit, which applies it as follows.

.. list-table:: Integrity unit, per result
   :header-rows: 1
   :widths: 30 70

   * - tensor state
     - action
   * - lines remaining = 0 (no pass open)
     - nothing changes, and a write line's or packet's B is SLVERR
   * - lines remaining > 1
     - fold ^= value if the result is foldable, lines remaining -= 1, and in
       a read pass a result that is not foldable clears the poison bit
   * - lines remaining = 1
     - as above, after which the pass closes (see `Fold and close`_)

The B of a write line in a pass needs both the controller's B for the line
and the result's table update. The integrity unit pushes it into the B queue
in the cycle in which the update is queued into the table write register, so
it reaches ``noc_b`` two cycles after that at the earliest. It is SLVERR
after a bad strobe or a controller error.

Completion of a write pass
--------------------------

The writes of a pass are complete when the configuration packet's B and the
B of every line have returned. Each of these is sent only after its own table
update stands in the table write register, so by the last of them the close
has been queued too.

The close is the integrity update of the pass's last result. We count from
the cycle q in which it is queued into the table write register:

- the result's integrity read is in q-3, and the lookup port of its bank is
  closed in q-3 and q-2,
- the update is in stage 3 in q-1 and in the update register in q,
- it takes the port in q+1, so no lookup of the bank is made then,
- its B is pushed in q and is valid on ``noc_b`` in q+2 at the earliest, so
  the pass's last B comes in q+2 or later.

A request accepted in cycle h is looked up in some cycle r of h+1 or later,
and its table data register is loaded in r+1. A lookup of the tensor's bank
can therefore fall in q-4 or earlier, in q-1 or q, or in q+2 or later.

In the base revision the lookup sees the close only if it comes in q+2 or
later. A read accepted in q or later is looked up in q+2 or later and uses
the committed version. A read accepted in q-1 or earlier can be looked up in
q or earlier, and then uses the old version. It is issued before the last B,
and it is the case that the command processor's 16-cycle fence between a
tensor's last write and its next read guards against.

Bypass of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision adds a bypass in front of the table data register. In the
read cycle r each bank's lookup tensor is compared with the writes that will
be in flight in r+1, and the matches are registered per bank:

- a pass open queued in r, which stands in the table write register in r+1,
- an integrity update queued in r or r+1, which stands in the integrity
  unit's update register in r+1. One queued in r is also in the table write
  register, with the same entry.

The lookup whose data register is loaded in r+1 takes the match of its own
bank, because both banks can be read for lookups in one cycle while only one
request goes ahead. A matching integrity update goes before a matching pass
open, because it is the later write. The lookup takes the whole entry of the
write (version, lines remaining, pass mode and poison), and ``entry_open``
and ``entry_version_max`` are formed from the entry taken, so that the
decision in stage 3 sees one consistent entry. A pass open queued in r+1 is
not forwarded. Only a read sent against the rule under `Reads around an
open`_ can meet one, and it then sees the entry before the open, which is one
of the outcomes given there.

Every lookup then sees every integrity update queued up to the cycle in which
its table data register is loaded, and every pass open queued before that
cycle. A lookup in q-1 or later sees the close. Because no lookup of the bank
falls in q-3 or q-2, a read accepted in q-4 or later uses the committed
version, and only one accepted in q-5 or earlier can miss the close.

The bypass does not act on a configuration packet. A packet waits while an
integrity update of its tensor is in stage 2 or 3 or being queued (q-2 to q),
and the port is taken by the result's integrity read in q-3 and by the close
in q+1. A packet accepted in q-4 or later is therefore looked up in q+2 or
later, finds the pass closed and is accepted. One accepted in q-5 or earlier
can be looked up in q-4 or earlier and is then refused. This holds in both
revisions.

The request unit chooses each bank's tensor late in the read cycle, from the
AW and the AR request. The compares are therefore made on both candidates,
and the bank's choice then picks a result, which keeps them off the late
choice. The table write register's entry is taken as the bank sees it, the
same value that the base carries to the macro's write data.

The tensor table synthesized alone, with the top's libraries and settings,
grows from 1,357 cells and 294 flops to 1,461 cells and 298 flops with the
bypass, so the bypass takes 104 cells and four flops. The plan asked for
about 100 gates and three flops. The fourth flop comes from the per-bank
matches. In the top's netlist the bypass changes the inputs of the 49 bits of
``entry`` that the request unit uses (``entry[1]`` and ``entry[63:16]``) and
of ``entry_open`` and ``entry_version_max``, and no other register. The
macro data as the base selects it (``read_data``) and its line count test
(``read_open``) are kept as nets of their own, so that the layout's ECO
stage takes both from the base's routed top. In release 1.0 the change
added 295 cells on the routed top (271 gates, 4 flops and 20 repair
buffers) and removed 18, within the 300 that the requirements allow (record
"ECO revision: size and mutants closed"). From release 1.1 on the change is
made in metal alone on the base's spare cells: it adds, removes, resizes and
moves no cell, and only wires and vias differ from the base (record "Release
1.1: the metal-only bypass closed in the base"); the all-layer stage stays as
the fallback and adds 285 cells to base 1.1. Most forwarded bits take three
cells, because the registers of both write sources give only QN.

Requests that meet the close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome for a read or a configuration packet of the
tensor by the cycle of its handshake, counted from the last B handshake of
the pass. It takes the case in which the close's own B is the last B and
comes in q+2, and the request is looked up as soon as it can be.

.. list-table:: Requests around the last B of a write pass
   :header-rows: 1
   :widths: 14 10 10 22 22 22

   * - handshake from the last B
     - from q
     - lookup
     - read, base
     - read, ECO
     - packet, both revisions
   * - -5
     - q-3
     - q-1
     - old version
     - committed version
     - accepted
   * - -4
     - q-2
     - q-1
     - old version
     - committed version
     - accepted
   * - -3
     - q-1
     - q
     - old version
     - committed version
     - accepted
   * - -2
     - q
     - q+2
     - committed version
     - committed version
     - accepted
   * - -1
     - q+1
     - q+2
     - committed version
     - committed version
     - accepted
   * - 0
     - q+2
     - q+3
     - committed version
     - committed version
     - accepted
   * - +1
     - q+3
     - q+4
     - committed version
     - committed version
     - accepted
   * - +2
     - q+4
     - q+5
     - committed version
     - committed version
     - accepted
   * - +3
     - q+5
     - q+6
     - committed version
     - committed version
     - accepted

Every entry that these lookups find has poison set, before and after the
close, because a write pass leaves poison set. A packet that is accepted
writes poison 1 again.

A later last B, or a lookup that waits for the port behind other traffic,
moves a row only towards the committed version and acceptance. The outcome
depends on the handshake's distance from q alone, as derived above. With the
last B in q+2, the latest read that can miss the close in the ECO revision
is accepted seven cycles before that B, and so is the latest packet that can
be refused, in both revisions. The interface specification gives the
outcomes that a testbench must accept (Meeting requests).

We checked every row in a directed simulation of both revisions, with the
last B in q+2 and, by holding ``noc_bready`` low, in q+5. Each read and packet
went to a fresh tensor behind a write pass of one line, with its handshake
moved one cycle at a time from q-11 to q+9.

Keys
====

The root of trust loads a 128-bit key into one of four slots as four 32-bit
words on ``key_clk``, first word key[127:96]. The slot given with the fourth
word is used.

Handshake
---------

After the fourth word the key front end holds the key and slot and raises a
request to the core. The request and its acknowledge cross through two-flop
synchronizers (``mee_sync``). The held key and slot are qualified data. They
change only with a word taken on the port, and the port takes no word from
the fourth word until the synchronized acknowledge has been seen high and
then low (after a key reset, until it reads 0), so they stay constant from
before the request rises until the handshake ends.

- On the first cycle that the core sees the request high while its
  acknowledge is low, it copies key and slot into its own registers and
  raises the acknowledge.
- The acknowledge stays high until the install of that key is complete and
  the request has been seen low.
- A core reset drops the copied key and loads the acknowledge with the
  synchronized request in every cycle of the reset. A request seen during
  the reset is therefore answered without a copy, and the acknowledge falls
  only once the request is seen low. The core copies only a request that it
  first sees after its reset has ended, and never copies one request twice.
- ``key_load_ready`` is low from the fourth word until the synchronized
  acknowledge has been seen high and then low again. When it returns high the
  key is installed, unless a core reset came in between.

A second key load therefore cannot overwrite a key that is still waiting for
its install: its words are not taken until the first install is complete.

Install
-------

The install runs in this order:

#. ``noc_awready`` and ``noc_arready`` go low. Because they are registered,
   the install waits three cycles for requests already on their way.
#. The top waits until the request unit holds no accepted request and every
   tag of every slice is free.
#. A registered start cycle begins the key expansion. Each round key takes
   two cycles, because the expansion's S-boxes are split by a register
   (``mee_key_sbox``), so the eleven round keys take 21 cycles. Each is
   broadcast to all four slices in the cycle it is formed.
#. One hash-key request is dispatched to each slice, one a cycle, and each
   slice computes H for the slot.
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
start cycle, 21 cycles of expansion and four cycles of hash-key dispatch.
W beats, R beats, B responses and poison queries continue while the install
waits.

Loading a slot that an open pass uses makes that pass fail its check, since
its later lines are encrypted and hashed under the new key.

Poison query
============

The DMA engine asks for a tensor's state through the ``poison_*`` port. The
request is read through the tensor table's port, and the response returns
the poison bit and an open bit (lines remaining is not 0) from that same
table read. The poison bit of the response is the entry's bit ORed with the
open bit, because in an open read pass the entry's bit only marks unfolded
lines (see `Fold and close`_). Poison is final only when the open bit is 0.
A response with the open bit set means that the pass has not finished, not
that it has failed.

The port holds one query at a time, from its request until its response is
taken. With the port free, ``poison_resp_valid`` rises three cycles after the
request handshake, and each cycle of waiting adds one. A query waits at most
nine cycles for the table port. After three cycles it goes ahead of lookups
and then waits only for table writes and integrity reads of its bank, which
leave the port free within six more cycles.

Lookups have no such bound. An integrity read holds the port in its cycle
and closes the lookup port of its bank in the next, so results of one bank
arriving every two cycles keep that bank's lookups out until the burst ends.
The burst is limited by the results in flight, and at the target rate results
arrive about every four cycles.

Pipeline
========

The tables below count in ``core_clk`` cycles from a handshake in cycle 0.
Each row names the work done in the cycle and the register loaded at its end.

Request to keystream
--------------------

A wave is a group of up to three blocks of one key slot that run ten rounds
together in the slice's three lanes, one round a cycle.

.. list-table:: NoC request to the line's keystream (bound 29), uncontended
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - 0
     - ``noc_ar`` or ``noc_aw`` handshake, NoC input register
   * - 1
     - tensor-table read, with the ID, slot and tag checks in parallel
   * - 2
     - table data register (the ECO bypass mux stands in front of it)
   * - 3
     - decision and dispatch, slice input register
   * - 4
     - blocks taken into the wave staging
   * - 5
     - wave issue, round keys 0 and 1 read
   * - 6
     - prewhitening (counter block XOR round key 0), key register
   * - 7-16
     - first wave, rounds 1 to 10 of blocks 0, 1 and 2, into the lanes'
       output register at the end of cycle 16
   * - 15-16
     - second wave issued and prewhitened
   * - 17-19
     - keystream buffer writes of blocks 0, 1 and 2
   * - 17-26
     - second wave, block 3 and the line mask (a line outside a pass has no
       mask, and its wave can take blocks of the next request of its slot)
   * - 27
     - keystream buffer write of block 3, the tag's ``ks_ready`` bit
   * - 28
     - registered copy of ``ks_ready`` at the top
   * - 29
     - first beat of the line offered to the slice on ``xf_*``

The top has no dispatch register of its own, and the slice's input register
takes that role. The read path takes ``ks_ready`` through one register at
the top, so that its beat decision starts from flops beside the data path and
not from slice pins up to 400 um away. That register costs one cycle. A
controller beat taken in cycle 28 or later is offered to the slice without
waiting, which is the figure that the testbench reports (see `Measurement`_).

The slice's unit testbench counts from the cycle after the handshake. In its
numbers the last data block is written in cycle 26 and ``ks_ready`` is high
from cycle 27.

The lanes' output register takes a whole wave at once (three blocks),
because the second wave loads its prewhitened blocks in the same cycle that
the first wave finishes. Masks and pads leave it at once for the
slice's per-tag store, and hash keys for the H registers. Data blocks wait for
the keystream buffer's port (see `Keystream buffer port`_).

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

R beats enter through one input register with a skid entry, in the order the
controller returns them. A beat whose keystream is not yet ready holds the
beats behind it, and ``mc_rready`` falls once the skid entry is also full.

Measurement
-----------

The testbench measures both latencies at the ports, where the cycle of a
handshake is the one at whose end valid and ready are both high.

- Read beat to plaintext: the cycle of a ``noc_r`` beat minus the cycle of
  the ``mc_r`` handshake of the same beat, for a beat whose keystream is
  already ready and with ``noc_rready`` high. It must be at most 6.
- Request to keystream: with a controller that returns the data at once, the
  cycle of the line's first ``noc_r`` beat minus the cycle of its ``noc_ar``
  handshake minus the read-beat latency above. It must be at most 29.

The latency run of the top-level testbench reports 28 and 6 (record "Top
placement timing at SS"). The first figure can only overstate the keystream
latency, because a beat that waits before the controller input register adds
its wait.

Write path
----------

W beats enter an input register with a skid entry and are used in AW order.
A beat goes to the slice once its line's keystream is in the slice's buffer,
the slice does not report ``hash_busy`` and the controller W queue has room.
It passes through the slice's XOR like a read beat, and its ciphertext goes
to ``mc_w`` and into the slice's hash unit. No latency bound applies to
writes.

The top never mixes two lines on one slice. A write line starts on a slice
only when no read line is part-way through there and no read beat waits for
it, and it keeps the slice until its fourth beat. A read beat waits while a
write line is part-way through on its slice.

Keystream buffer port
---------------------

The keystream buffer has one port. A beat in the slice's keystream request
register reads it, and otherwise the data block at the head of the lanes'
output register is written. The lanes never hold. A data block that has
waited four cycles for the port lowers ``xf_ready`` from the next cycle until
the output register holds no more data blocks, so every block is written
within eight cycles of leaving the lanes and the register is empty before the
next wave finishes.

Throughput
==========

The target is one 64-byte line per 5 cycles, the channel's 12.8 GB/s, in
steady state of line traffic inside open passes, with reads and writes mixed,
unique IDs and a controller that reorders lines.

A line in a pass needs five AES blocks: four keystream blocks and its mask.
A slice has three lanes (R = 3) and a wave takes ten cycles, so it makes
three blocks per ten cycles. Blocks are packed into waves by key slot, so
three lines of one slot fill five waves, which is 50 cycles per three lines
per slice. Four slices give one line per 4.17 cycles, which leaves a sixth of
the wave capacity (0.2 blocks a cycle at the target rate) in hand. With two
lanes a line would take 25 cycles of one slice, or 6.25 cycles a line over
four slices, which misses the target. A line outside a pass takes four
blocks, so three such lines fill four waves.

When the key slot changes from line to line and a slice has no other work of
the same slot queued, each line in a pass takes two waves (20 cycles of one
slice), and four slices still give one line per 5 cycles, with nothing in
hand.

Dispatch sends lines and pads to the slices in rotation by arrival, so
address strides cannot load one slice. It skips a slice that has no free tag,
one that gave a tag in the previous cycle, and one that holds three lines
still waiting for their keystream. Three such lines keep a slice's waves
full, and later requests wait at the NoC port instead. Without this limit
reads flood the slices, the controller returns their data long before their
keystream, and the single R input register stalls behind them. The slices
hold 128 tags in all, which covers a controller latency of about 600 cycles
per line at the target rate. A hash-key request goes to the slice that it
names.

The other costs are:

- A pass open costs one pad block, a third of a wave of one slice when the
  wave is shared with blocks of the same slot, and a whole wave when it is
  not. The workload reports the rate with opens in its window as a separate
  figure.
- A key install with nothing to drain holds ``noc_awready`` and
  ``noc_arready`` low for 31 cycles: three cycles of port closing, the drain
  check, the start cycle, 21 cycles of expansion, four hash-key requests and
  the cycle that marks the slot loaded. A drain adds its own length (see
  `Install`_). Afterwards the pipeline refills in about 28 cycles before the
  first line's keystream is ready.
- A request whose ID is already outstanding in its direction waits for that
  transaction, which costs a full round trip per request.
- The hash unit does eleven multiplications a line, so it is about half busy
  at the target rate. A slice buffers 16 ciphertext beats and raises
  ``hash_busy`` when fewer than 8 entries are free. The top then stops every
  read beat and the write beats to that slice, and ``mc_rready`` falls when
  the R input register fills.

The workload run of the top-level testbench measures the rate. With the
slice's fixes and the top RTL described here it passes at 4.28 cycles a line.
The earlier top RTL, without the dispatch limit and with read and write
lines allowed to alternate on a slice, measured 5.31 (record "Slice fixes from the
top-level testbench"). That miss stays among the pending sign-off items until
a whole sign-off run confirms the new figure.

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
     - up to 200 MHz
     - key load front end, at any lower frequency and any phase to
       ``core_clk``

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold also at the fast corner. Clock uncertainty is 30 ps for
setup and 8 ps for hold. In ``shift`` both clocks run at 100 MHz. The typical
only fakeram views take twice the cell derate (10%).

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
   * - ``scan_*``
     - 40% of the period
     - the tester's share, 400 ps in ``func`` and 4.0 ns in ``shift``

Delays count from the mean clock arrival at the registers. Every input is
driven through a BUFx4 and every output loads 4 fF, at the top and in the
slice.

The only crossings are the key handshake (request and acknowledge through
``mee_sync``, with the held key and slot as qualified data) and the resets.
Crossing paths are bounded by ``set_max_delay`` of one ``core_clk`` period
(1.0 ns) with ``set_false_path -hold``. The reset pins are bounded by 3.0 ns,
because under the scan bypass they reach the gates of the port handshakes.

Clock gates
-----------

Clock gates are ``mee_clock_gate`` wrappers around an ICGx1 cell, with test
enable ``scan_en | scan_mode``. Each tag entry of a slice stands behind its
own clock gate. A gate's enable includes its domain's reset, so that the
registers behind it are reset.

The clock tree stage swaps every gate for an ICGx2 before it builds the tree,
because the ICGx1 gates gave edges of 61 ps into their branches on their own,
over the 60 ps slew limit (record "Top clock tree and routing").

Every SRAM wrapper also holds a gate (``u_clock_gate``) in front of the
macro's clock pin, because the fakeram views charge their read energy on each
clock edge whether the chip enable is high or not. The gate's enable is the
wrapper's ``enable`` input, the same net that drives the macro's ``ce_in``, so
the gate is open in every cycle that reads or writes the macro and adds no
logic of its own. With the gate closed the macro's output holds its last
value, where the simulation model of an ungated macro goes unknown. No result
depends on the output in such a cycle: the round-key register loads the idle
banks between waves, when no lane uses it. The gate's enable is checked at the
gate's clock pin, which is earlier than the macro's by the gate's delay.

.. list-table:: SRAM clock gates and the share of cycles they are open
   :header-rows: 1
   :widths: 30 14 56

   * - macros
     - gates
     - enable
   * - round keys, bank A (3 macros)
     - 3
     - ``write_a || read_a``, read in 6 of the 10 cycles of a wave
   * - round keys, bank B (3 macros)
     - 3
     - ``write_b || read_b``, read in 5 of the 10 cycles of a wave
   * - keystream buffer (2 macros)
     - 2
     - ``buffer_enable``, about 8 of the 16.67 cycles of a line
   * - tensor table (2 macros)
     - 2
     - ``bank_enable[bank]``, lookups, writes and the initialization sweep
   * - MAC table (2 macros)
     - 2
     - ``mac_enable[bank]``, reads of results, writes and the initialization
       sweep

Clock tree
----------

The SRAM clock pins stay on the tree. Taking the SRAMs off the clock net and
hanging each on a register leaf after the tree broke the slew limit at the
leaf (123 ps), and a buffer of their own still left 13 pins over it. Left on
the tree they land among the registers' arrivals (record "Slice clock tree,
routing and views").

Tree wires are at most 40 um in the slice and 60 um at the top. The top
balances each slice's clock pin against its own registers by the slice view's
insertion delay (242 to 260 ps at SS). In flat timing the top's registers
arrive at 444 to 478 ps and the slices' registers at 454 to 483 ps (record
"Top clock tree and routing").

Resets
======

There is one active-low reset per clock domain, ``core_rst_n`` and
``key_rst_n``. Each enters through ``mee_reset_sync``, two asynchronous-reset
flops (DFFASRHQNx1) that assert at once and release on the second clock edge.
These two stages are kept off the scan chains and are bypassed by
``scan_mode``. The bypass is built from an INVx1 and an OA22x2 cell in the
wrapper, so that synthesis cannot add the consensus term that would carry the
raw pin to every register in functional mode. Every other register uses a
synchronous reset from its domain's synchronizer output.

Every valid and ready output of a port is ANDed with the synchronizer output
of its domain. A port therefore closes as soon as its reset is asserted,
before the synchronous reset has reached the logic behind it. No port accepts
a transfer while the logic behind it is in reset, or while the tables are
being initialized for 256 cycles after a core reset. The interface
specification gives the first cycle in which a port takes a transfer again.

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
       top's register stage and the slice's own, and the rest is margin. In
       the key handshake the copied key is dropped on the first edge, a
       request seen during the reset is answered without a copy, and the
       acknowledge falls once the request is seen low, after the reset if
       need be. The length therefore holds whether ``key_clk`` runs or not,
       also with ``key_rst_n`` asserted at the same time.
   * - ``key_rst_n``
     - 4 ``key_clk`` cycles
     - The word count, ``key_load_ready`` and the request are cleared on the
       first edge, and the two acknowledge synchronizer stages, which have no
       reset, are flushed by the clock. The length also lets an acknowledge
       of a request from before the reset reach the key domain first (see
       `Reset of one domain`_).

Reset of one domain
-------------------

A reset of one domain leaves the other domain running.

A core reset alone clears the core domain, including all four slices, and
reinitializes the tables (every tensor at version 0, closed, poisoned).
Every key slot becomes unloaded. Transactions outstanding on the NoC and
controller ports are abandoned and get no response, so the NoC master and
the controller are expected to be reset with the core. A controller R beat or
B response whose tag has no line in flight is dropped. The key front end
keeps running. A key whose request the core sees during the reset, copied
before the reset or not, completes its handshake without an install, and its
slot stays unloaded. This covers every key whose fourth word was taken more
than two core cycles before ``core_rst_n`` was released. A key whose fourth
word is taken after the release is copied and installed once the tables are
initialized. In the two cycles before the release either can happen, since
the request and the reset each pass a two-flop synchronizer.

A key reset alone clears the word count, ``key_load_ready`` and the request,
so words collected so far are dropped. The held key and held slot have no
reset and change only with a word taken on the port. The core keeps running,
and traffic continues. A key already copied by the core is installed from the
core's copy, so a slot is never marked loaded with a partial key. After the
reset ``key_load_ready`` rises once the synchronized acknowledge reads 0.

The core can still copy a request in the first core cycles after a key reset
has lowered it, and the acknowledge of that copy must reach the key domain
before ``key_load_ready`` can rise. It arrives at most about 5 ns after the
request falls: 1 ns for the crossing, up to three core cycles in the request
synchronizer (with a metastable first stage) and 1 ns back. The request falls
on the first key edge of the reset, the pin is held for four key cycles from
before that edge, and its release passes two synchronizer edges. The first
edge at which ``key_load_ready`` can rise therefore sees every acknowledge
that arrived up to three key cycles after the request fell, 15 ns at
200 MHz. This sets the upper limit of ``key_clk`` (the margin holds up to
about 600 MHz), and there is no lower limit.

Both resets asserted together, at their minimum lengths and from any start
state, leave every slot unloaded. The key reset clears the request only on
the first ``key_clk`` edge, which comes after the core reset has ended when
``key_clk`` is slow enough. A request still seen then, even one older than
the key reset such as a start state's, was seen during the core reset and is
answered without a copy. Its acknowledge falls within the bound above, so
``key_load_ready`` rises on the third ``key_clk`` edge after ``key_rst_n`` is
released, as after a key reset alone.

Register reset policy
---------------------

Control registers have a synchronous reset: valid bits, handshake and state
registers, counters and pointers, ID outstanding vectors, tag allocation
vectors, ``ks_ready``, slot-loaded flags, the reset register stages and the
table initialization counter. The core's key acknowledge is the one handshake
register whose reset value is not a constant. A core reset loads it with the
synchronized request, so it clears only in a cycle in which the request is
seen low. The last and
response fields of the AXI output registers are reset too, so that no control
output is unknown before its first transfer. Data registers have no reset and
are qualified by a valid bit that has one: AXI payloads, tag state fields,
lane state, the key register, held and copied keys, the held slot, H and mask
registers, the ciphertext buffer, hash accumulators and result payloads. Macro
contents are qualified the same way (the tables by their initialization, the
round-key store by the slot-loaded flags, the keystream buffer by
``ks_ready``).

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
each reset synchronizer and the first stage of each data synchronizer. Every
chain stays in one clock domain, so no lockup latch is needed, and holds at
most 400 flops. The scan ports exist in the RTL of both levels with their
outputs tied low, and the chains are stitched by location after global
placement.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 15 25 35

   * - level
     - chains
     - clock
     - flops a chain
   * - slice
     - 32
     - ``core_clk``
     - about 340
   * - top, chains 0 to 22
     - 23
     - ``core_clk``
     - 278 or 279
   * - top, chain 23
     - 1
     - ``key_clk``
     - 135

The top had 16 chains at first, and its 15 core chains held up to 403
flops, over the limit. The top now has 24 (record "Top placement timing at
SS"). The mapping of the 152 scan ports to the chains is given in the
interface specification.

Floorplan
=========

Top
---

The four slices stand in one row along the south edge, all in R0, above a
south strip for the controller port. The north strip above them holds the
tensor table at the west edge, the top's logic in the middle and the MAC
table at the east edge.

.. code-block:: text

    west: key_load_*, poison_*       north: noc_*, scan_*
   +--------------+--------------------------------------+--------------+
   | tensor table | NoC interface, request unit,         | MAC table,   |
   | and the ECO  | dispatch, write and read data        | integrity    |
   | region       | paths, key install, poison query     | unit         |
   +--------------+--+--------------+--+--------------+--+--------------+
   | u_slice0     |  | u_slice1     |  | u_slice2     |  | u_slice3     |
   +--------------+--+--------------+--+--------------+--+--------------+
   | south strip: mc_* port registers                                   |
   +--------------------------------------------------------------------+
    south: mc_*

- The tensor table's two 256x64 macros are stacked in the north-west corner,
  mirrored so that their pins face east into the lookup logic. A region of
  14.6 x 14.6 um beside their read data is kept at half placement density for
  the ECO bypass and its flops.
- The MAC table's two 256x128 macros (84 um tall) stand side by side against
  the east edge at the top of the core, both in R0 with their pins facing
  west. The western macro's pins face the logic. The eastern macro's pins face
  the back of the western one across a 7 um channel that is kept free of
  cells and only routes.
- Each slice's signal pins sit in the middle of its north edge, so the eight
  128-bit slice buses (``xf_*`` and ``xo_*`` of four slices) run in the
  north strip and none runs through a channel.
- Traffic between the south and north strips (controller AW, W, B, AR and R)
  crosses over the slices on M7, which the slices leave free.
- The channels between slices are plain and 5.5 um wide (5.4 um rounded up
  to the grid on which the slices' pins meet the top's tracks).

Macros block M1 to M4, and only M6 runs horizontally over them, which is why
the top's macros stand at the two ends and no bus has to cross them.

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 15 12 73

   * - edge
     - pins
     - ports and place
   * - north
     - 757
     - ``noc_*`` with ``core_clk`` and ``core_rst_n`` between the pins of
       ``u_slice1`` and ``u_slice2``, each slice's 32 scan chains right above
       its own pins, the top's 24 chains with ``scan_mode`` and ``scan_en``
       between the pins of ``u_slice0`` and ``u_slice1``
   * - south
     - 444
     - ``mc_*`` over the middle half of the edge, above the controller port
       registers
   * - west
     - 53
     - ``key_load_*``, ``poison_*``, ``key_clk`` and ``key_rst_n``, between
       the slice row and the tensor table

Slice
-----

The slice is near-square at 56% starting utilization, counting standard
cells, taps and macros over the core area, with the scan netlist before
placement repair. The figure is high because sixteen copies set die cost.

- The two keystream-buffer macros (128x64) stand in the north-west and
  north-east corners, with their pins facing inwards, so that buffer reads
  reach the ``xo_data`` pins and lane writes come up from below.
- The six round-key macros (32x46) form one column on the west edge under the
  buffer, with their pins facing east into the round lanes, centred on the
  free height.
- Every signal pin is in the middle of the north edge, between the pin
  channels of the two buffer macros, with ``core_clk`` in the middle and the
  scan inputs and outputs in pairs, chain by chain. All four instances share
  this abstract.
- The macro channels are sized from the macros' pin counts (4.75 um beside
  the buffer macros and 3.46 um beside the round-key column) and hold no
  cells.

The risk in the slice is congestion in the channels beside the round-key
column and at the keystream buffer's pins. Global routing of the final slice
left no edge over its adjusted capacity (record "Slice clock tree, routing
and views").

Spare cells
-----------

Both levels carry spare cells, so that a fix found after the base layers are
made can be wired in metal alone. A spare's instance name starts with
``spare_`` and names its site. Spares are placed by their own layout stage
after scan insertion (the clusters' flops and the bank's compare part by the
placement stage), fixed and marked dont-touch, so no later stage resizes or
moves them.
They are not counted toward the planned sizes or the starting utilization.

General spares stand in clusters of one RVT cell of each of these masters,
all allowed by the flow's dont-use list: INVx2, INVx4, BUFx2, BUFx4, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x1, XNOR2x1 and one SDFHx1 scan flop,
with a TIELOx1 of the cluster's own on every data input. Outputs stay open. A
2:1 mux is built from an AO22 and an inverter, because the RVT library has
no mux that the dont-use list allows. The scan flop is the scan stage's own
master.

The cluster count is 1% of the level's placed cells (release 1.0's count,
without spares) over the 13 cells of a cluster, rounded up. A first placement
by wire length shows where the cells gather. The stage lays a lattice over
the core, moves each point to the nearest free row room, keeps it only where
that placement put at least a tenth of the cells that an even spread would,
merges points that meet, and searches the lattice pitch until the count is
met. A placed cell farther than three quarters of the distance limit from
every cluster gets a cluster beside it, and so does free room farther than
the limit less 2 um, since repair buffers can land where the first placement
put nothing.

A cluster's flop is placed after global placement, beside the nearest
register whose clock leaf runs free (no clock gate between it and
``core_clk``) within the distance limit of the cluster. It takes that
register's clock net, so the tree gives it a leaf that it already has, holds
D on the cluster's tie and joins the scan chain right behind that register.
A change may then use it in any clock domain, since moving a flop's clock
pin to another leaf would alter the frozen clock tree's sinks. Only where no
such register stands within reach does the flop go beside the nearest
register, gated or not; the placement report
(``reports/spare_flops.txt``) then names the nearest spare flop on a
free-running leaf, another cluster's or one of the bank's SDFHx4 flops, as
the free-running spare for that cluster. No clock gate is added for spare
flops. Flops fixed at the clusters' own sites each needed a leaf of their
own, and the top's tree then had trunk wires of up to 153 um and clock slews
of up to 99 ps at SS (record "Release 1.1: spare cells and the metal-only
ECO"). The integration notes count the flops that stand behind a gate.

.. list-table:: General spares in the release 1.1 layouts (build of commit e895475)
   :header-rows: 1
   :widths: 14 14 14 22 18 18

   * - level
     - clusters wanted
     - lattice pitch
     - clusters, cells
     - farthest cell
     - distance limit
   * - slice
     - 37
     - 18.9 um
     - 40 (lattice), 520
     - 13.9 um
     - 40 um
   * - top
     - 28
     - 28.9 um
     - 44 (33 lattice, 4 beside cells, 7 in free room), 572
     - 58.4 um
     - 60 um

At the top the cells stand only in the 3.5 um south strip and the north
strip, since the slices fill the row between them, so the top's clusters come
to 1.49% of its placed cells. A slice's spares are 1.05% of its cells
(release 1.4 build).

The top also holds a bank for the functional ECO (the tensor-table version
bypass), so that the change can be made as a metal-only stepping of the base.
A metal-only change can neither resize a cell nor change its threshold
voltage, so the bank holds every master that release 1.0's all-layer ECO
added, with the threshold voltage that repair gave it, and every master of
the change's synthesized cones. Each master takes the larger of the two
counts and a quarter more, rounded up. That includes at least 13 LVT and 11
SLVT logic cells, because in RVT the bypass's AO332 and AO21 select is about
40 ps slower at SS than the paths' margins. The cones' own masters matter
where repair resized a gate, because an AND2x2 that release 1.0 sized up to
AND2x4 is an AND2x2 again in the change's netlist. The cones are those of the
current RTL, counted in the part where the metal-only stage uses each master
(on the current RTL synthesis maps the compares with OR3, OR4, OA33, NAND2
and AND4 cells among others).

.. list-table:: Bypass bank at the top
   :header-rows: 1
   :widths: 18 12 12 58

   * - part
     - cells
     - ties
     - masters and place
   * - region
     - 316
     - 20
     - the cone part of the change (AO21, AO332, INV, AND4, AND5 and others)
       and 16 BUFx4 for the bypass's four selects of about fifty loads each,
       spread evenly over the room that the floorplan kept beside the tensor
       table's read data
   * - compare
     - 164
     - 11
     - AO32, AO221, AO33, OR5 and others, at the placed middle of the
       registers and gates that each compare of the change reads
   * - tap
     - 16
     - 4
     - BUFx2 (RVT and LVT) beside each group of tapped registers, so that a
       compare never loads a register's weak QN directly
   * - gate tap
     - one a gate
     - one per four
     - BUFx2 (LVT) beside each weak logic gate of the base (drive x1 or
       below) whose net the region part reads from 20 um or more, so that a
       metal-only change can hand those loads to a buffer and leave the gate
       its own loads' edge; the count follows the placement
       (``spare_bypass_gatetap_<n>``)
   * - wire
     - 24
     - 12
     - BUFx2 and BUFx3 in pairs on the runs from the compares to the region,
       and from the region to any changed register that stands over 40 um
       from it (none, since those registers are kept beside the region)
   * - flop
     - 5
     - 5
     - SDFHx4, the size that the change's registers needed for their 175 um
       run, on ``core_clk`` leaves and in the chains

The registers whose D logic the change alters (``entry[1]``,
``entry[63:16]``, ``entry_open`` and ``entry_version_max``) stand beside the
region. Their new D logic is the change's select and AND-reduce in the
region, at the table's read data, while their Q paths run to the request
unit and the slices, which pull a register east: in release 1.1 the
placement put ``entry_version_max`` 135 um from the region's middle, and the
metal-only change missed setup by 32.1 ps on that run, since spares beside
the far register would only have split it into several buffered nets. After
global placement, each of them that stands farther than 40 um from the
region's middle is moved to free room at the region's east edge and fixed
there, and global placement is run again around it, so that its Q paths are
buffered and closed in the base's own timing. Three registers move
(``entry[1]``, ``entry_open`` and ``entry_version_max``, from about 160 um to
9 um); ``reports/bypass_kept.txt`` of the placement gives each, and the
floorplan and scan check holds all 51 within 40 um of the region's middle.

The compare, tap, wire and flop parts are placed after global placement and
fixed before legalization, from the change's cones against the netlist that
enters placement (``bank_plan.tcl``, made by the same script as the ECO's
patch). A bank placed with the floorplan would stand far from registers that
are placed only later: a compare 20 um off its drivers adds about 3.5 fF, or
23 ps on a register's QN. The floorplan's partial blockage over the ECO room
is removed once the region part stands in it, because the legalizer takes a
partial blockage for room without rows.

Power grid
==========

A slice builds its grid up to M6 and exposes its supply on its M6 straps. The
top builds rails on M1 and M2 and a mesh on M7 to M9, joins the slices' M6
pins from M7, and exposes its supply on the M9 straps. Static IR drop is
limited to 1.0% in a slice and 2.0% at the top, which together stay within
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

Sign-off's power analysis takes each macro's own power from its Liberty view, with the switching
of its pins in the workload, and adds the macro power of the table above to it. A 32x46 macro
thus counts about 2.9 mW from its view and 0.4 mW more, so the drop analysis draws more current
than the table alone, which is on the safe side. Cell power comes from the workload's switching
activity, and the top counts each slice at its own run's power.

From release 1.2 on, power on release 1.1's workload, mode and macro powers must stay at
least 20% below release 1.1: at most 35.4 mW a slice and 164.6 mW at the top and in the ECO
revision (``power_mw`` goals of the sign-off configurations).

.. list-table:: Power by group, mW, leakage counted in each group (release 1.1: build of e895475; release 1.2: build of 2816532; release 1.3: build of 5347830; release 1.4: build of bf89a84)
   :header-rows: 1
   :widths: 16 12 12 14 12 12 10

   * - level
     - clock
     - sequential
     - combinational
     - macros
     - leakage
     - total
   * - slice, release 1.1
     - 2.23
     - 5.54
     - 9.28
     - 27.28
     - 1.10
     - 44.33
   * - slice, release 1.2
     - 2.21
     - 5.45
     - 9.43
     - 16.87
     - 1.11
     - 33.96
   * - top, release 1.1
     - 2.17
     - 3.56
     - 3.33
     - 196.69
     - 0.56
     - 205.76
   * - top, release 1.2
     - 2.25
     - 3.55
     - 3.35
     - 148.61
     - 0.55
     - 157.75
   * - top, release 1.3
     - 2.17
     - 3.56
     - 3.35
     - 148.61
     - 0.56
     - 157.70
   * - top, release 1.4
     - 2.24
     - 3.56
     - 3.32
     - 148.61
     - 0.54
     - 157.72

The SRAM clock gates cut a slice's macro power by 10.4 mW and the top's own four macros by
6.6 mW, since each macro now draws its internal energy only in the cycles that access it. In a
slice the worst drop stands at a macro's supply pins: 0.55% (VDD) at a round-key macro. The
top's macros are its four slices (each counted at its own run's 33.96 mW) and its four SRAMs, and
its worst drop stands at a slice's pins too: 1.18% on VSS at ``u_slice2`` and 1.04% on VDD at
``u_slice3``. In release 1.4 the slice is unchanged, the top draws 157.72 mW with drops of
1.04% (VDD) and 1.18% (VSS), and the metal-only ECO revision draws 157.74 mW.
The figures rest on the typical-only SRAM views and on the assumed bump map of the integration
notes, so they are estimates.

Sizes and margins
=================

The SRAM views are typical only, so every figure here that depends on them
is an estimate.

Planned and built sizes
-----------------------

The requirements planned 28,000 cells a slice and 14,000 for the top's own
logic, 126,000 in all. Both plans are corrected here from the first
syntheses, and the function is not cut to fit them. The corrected slice
plan holds the mask block of each line in a pass (design review S1), which
needs the third round lane, so R = 3 where the requirements planned 2 and
accept 3. Its estimate before the RTL was 35,700 cells, and the top's 14,500,
157,300 in all.

.. list-table:: Cells by level, as sign-off counts them in the release run
   :header-rows: 1
   :widths: 22 12 14 16 16 20

   * - level
     - planned
     - corrected plan
     - synthesized
     - placed
     - cells setting of the limits
   * - ``mee_slice`` (one)
     - 28,000
     - 35,700
     - 39,946
     - 47,601
     - 56,000
   * - ``mee`` (own logic, base)
     - 14,000
     - 14,500
     - 21,607
     - 36,341
     - 28,000
   * - ``mee`` (own logic, ECO)
     - 14,000
     - 14,500
     - 21,842
     - 36,618
     - 28,000
   * - all levels, base
     - 126,000
     - 157,300
     - 181,391
     - 226,745
     -
   * - all levels, ECO
     - 126,000
     - 157,300
     - 181,626
     - 227,022
     -

The figures come from the release run (record "Release 1.0 run of both
revisions"). Release 1.1 adds spare cells and counts 48,800 placed cells a
slice (48,280 without spares) and 36,933 at the top (35,793 without spares),
232,133 in all (228,913 without spares), with the same synthesized counts
(record "Release 1.1: the metal-only bypass closed in the base"). Release 1.2
counts 49,846 placed cells a slice and 38,982 at the top, 238,366 in all (record
"Release 1.2: SRAM clock gating"); the top's 2,000 more come mostly from its
route stage's hold repair to 12 ps. Release 1.4 counts 49,846 placed cells a
slice and 39,513 at the top, 238,897 in all, with 40,229 synthesized a slice and
21,557 at the top (record "Release 1.4: both resets from a random start
state"). The placed
counts add taps, port buffers, the clock tree and the buffers of placement,
hold and slew repair. The ECO's synthesized count is that of the changed
RTL; in release 1.0 its layout added 295 cells to the base's routed top and
removed 18, and from release 1.1 on it is made on the base's spares and adds
none. The
limits set twice the planned cells, and sign-off allows synthesized cells up
to 1.5 times that setting.

The slice is larger than planned for these reasons:

- Each line in a pass needs a mask block (design review S1), and the slice
  keeps a 64-bit mask or line value for each of its 32 tags, about 2,000
  flops with their write and read selection.
- The hash unit buffers 16 ciphertext beats of 128 bits with their tags, so
  that it only starts whole lines and never waits for a beat.
- The third round lane, which the mask block made necessary, and the lanes'
  output register of a whole wave (three blocks).
- The per-tag request entries of about 100 bits each, behind their own clock
  gates.

The slice has 10,963 registers after synthesis, about 340 in each of its 32
chains, against 9,700 flops in the estimate.

The top's own logic is larger than planned for these reasons:

- Two outstanding-ID vectors of 256 bits each, one per direction, with their
  one-hot lookup.
- Deeper queues than the plan assumed: a 16-entry write-order queue, six
  entries of 139 bits toward ``noc_r``, six of 130 bits toward ``mc_w``, and
  skid entries on every input register, the widest being the 208-bit
  controller R register.
- Registers added to close placed timing: the integrity update register, the
  split key S-box, the registered slice status and the write path's head
  ready bits (record "Top placement timing at SS").

The top has 6,597 registers after synthesis, against about 4,500 in the
estimate.

Slice outline
-------------

The floorplan sizes the core from the synthesized netlist at 56% starting
utilization, so the outline follows the netlist. For the slice of the record
"Slice sign-off, physical groups" the cells, with every flop counted as its
scan twin, took 7,132 um2, the taps 52 um2 and the macros 1,131 um2. At 56% that asks for 14,848 um2, and the
rounding to whole sites and to the top's pin grid gives a core of
122.3 x 122.0 um at 55.7% (die 124.4 x 124.2 um). The routed slice that the top's layout uses has a
core of 124.0 x 124.2 um at 55.8% (die 126.1 x 126.4 um). Both are larger
than the 115 um that the estimate gave, because the cell area grew with the
cell count.

The slice has 763 signal pins, all on the north edge. The six round-key
macros stack to 67 um on the west edge.

Top outline
-----------

The top's core is 517.6 x 219.8 um (2.36:1) and its die 519.8 x 221.9 um.
The slices of the top's route and the strips set both sizes:

- width: four slice dies of 125.28 um and three channels of 5.4 um, 517.3 um,
  and the margin to the first slice,
- height: the south strip (3.51 um), the slice row (124.74 um), a halo of
  0.54 um, and the north strip (90.99 um), which holds the 84 um MAC-table
  macros, their halo and a 6.2 um band for the west pins.

The outline is therefore not 2:1. A 2:1 die of the same width would be
260 um tall instead of 222 um, 17% more area, and the added height would hold
nothing, because the top's own cells take only 4,699 um2 in a north strip of
about 47,000 um2 (record "Top placement timing at SS").

Slice port budgets
------------------

Every input of the slice enters a register and every output leaves one, so
each budget is the top's share of the 1,000 ps period outside the slice. The
delays count from the mean clock arrival at the slice's registers, and the
slice keeps the rest less 30 ps of uncertainty.

The first budgets assumed a top register and a repeated wire, 280 to 350 ps.
Flat timing of the routed hierarchy showed that the top spends far more on
every port group, because its register's clock-to-output alone takes 100 to
130 ps at SS, and its decode of ``bq_valid``, its gates and repeaters on
``xf_data`` and its choice of the next slice for ``res_b`` come on top
(record "Slice port budgets from flat timing"). Each budget is now the top's
worst share over the four slices plus 30 ps, because the top's own driver is
slower than the BUFx4 that sign-off puts on the port, rounded up to 10 ps. The
ECO revision's compares load the request unit's tensor bits, and its first
layout spent 697 ps on ``rq_tensor``, so the budget of those inputs was set
to cover both revisions. Its final layout puts those loads on buffers where
the base's slack is tight, and spends 646 ps there.

The slice's synthesis and layout keep the first budgets of its interface
constraints, so that the signed-off database rebuilds unchanged. Its
sign-off and the flat timing of the hierarchy hold it to the measured ones,
which a second constraint file of the sign-off modes sets over the first.
The routed slice meets them with the slack of its own worst path unchanged.

.. list-table:: Slice port budgets (``func`` mode)
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - ports
     - dir
     - outside
     - inside
     - basis
   * - ``rq_*``, ``rk_*``, ``bq_*``, ``core_rst_n``
     - in
     - 730 ps
     - 240 ps
     - top's share 649 ps at ``bq_valid`` in the base, 697 ps at ``rq_tensor``
       in the first ECO layout (646 ps in the final one)
   * - ``res_ready``
     - in
     - 390 ps
     - 580 ps
     - a top register beside the slices; the slice's longest input path
   * - ``xf_*``
     - in
     - 700 ps
     - 270 ps
     - top's share 663 ps at ``xf_data``
   * - every output but ``scan_out``
     - out
     - 640 ps
     - 330 ps
     - top's share 604 ps at ``res_b``
   * - ``scan_in``, ``scan_en``
     - in
     - 600 ps (4.2 ns in ``shift``)
     - 370 ps (5.77 ns)
     - the tester's 40% of the period and the top's scan link
   * - ``scan_out``
     - out
     - 560 ps (4.16 ns in ``shift``)
     - 410 ps (5.81 ns)
     - the tester's 40% of the period and the top's scan link

Each input is driven through a BUFx4 and each output loads 4 fF. The minimum
delay is 0 ps on every port.

``xf_ready`` is the only slice output that the top uses in its own cycle. It
is taken in the last gate before each slice's ``xf_valid``, and that gate
stands beside the slice's pins, so the path runs from a slice register
through the gate back into the same slice and is timed flat. Every other
beat decision starts from top registers.

Other margins
-------------

.. list-table:: Margins
   :header-rows: 1
   :widths: 40 22 38

   * - quantity
     - value
     - bound
   * - request to keystream, at the ports
     - 28 cycles
     - 29 cycles
   * - read beat to plaintext
     - 6 cycles
     - 6 cycles
   * - cycles per line, steady state
     - 4.17 by the wave count, 4.28 measured
     - 5
   * - flops per chain, slice
     - 340
     - 400
   * - flops per chain, top
     - 279 (135 on ``key_clk``)
     - 400
   * - one round lane at SS, placed and repaired
     - +41.7 ps of slack
     - period less 30 ps uncertainty and 5% variation
   * - slice setup at SS and hold at FF, signed off
     - +21.2 ps, +9.2 ps
     - 0 ps
   * - top setup at SS and hold at FF, signed off
     - +66.7 ps, +12.7 ps
     - 0 ps
   * - whole hierarchy, flat, setup at SS and hold at FF
     - +14.7 ps, +9.9 ps
     - 0 ps
   * - SLVT share, routed slice and top
     - 10.8%, 4.4%
     - 35%

The lane figure is from the record "Round lane timing and the S-box
structure", the others from the release run (record "Release 1.0 run").

Protocol checks
===============

The pass and table protocol is model-checked at the level of messages and at
the top's table pipeline, cycle by cycle (see the notes "Protocol models").
The models found the rules under `Reads around an open`_ and
`Completion of a write pass`_ and a bound on the poison query's wait, which
is six cycles at the pipeline model's size and at most nine cycles in the
design (see `Poison query`_).
The pipeline model holds every stall and bypass given under `Tables`_ and
`Order at the table`_. These decisions were made for the models:

- One key slot is modelled, and a key install is checked for which key each
  request uses, not for what a new key does to data already in DRAM.
- The largest modelled version stands for the limit 2^48 - 1.
- The message model's table write register lands before any slice work
  completes, which the pipeline model justifies.
- The master writes and reads each address once per pass.

The models leave out lines beyond the count, opens sent before the previous
pass has completed, reused NoC IDs, W beats, interleaved R beats, controller
errors and every reset. The mechanisms that serve only those cases (an open's
wait for an update of its tensor, an integrity read forwarded from a pass
open and a write line's refusal after a missed close) are therefore not
exercised by the models.

References
==========

- FIPS 197, Advanced Encryption Standard.
- AMBA AXI protocol specification, AXI4.
- TensorTEE: Unifying Heterogeneous TEE Granularity for Efficient Secure
  Collaborative Tensor Computing, sections "Tensor-wise MAC with delayed
  verification on NPU" and "Delayed Verification for Tensor-Wise MAC".
