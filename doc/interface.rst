======================
Walhalla-MEE interface
======================

The engine ``mee`` has five interfaces: an AXI4 slave port toward the NoC
(``noc_*``), an AXI4 master port toward the LPDDR5 controller (``mc_*``), a
key load port from the root of trust (``key_load_*``), a poison query port
for the DMA engine (``poison_*``), and the clock, reset and test pins. All
ports run on ``core_clk`` except the key load port, which runs on
``key_clk``.

Every AXI output comes from a register. Every valid and ready output is ANDed
with the synchronized reset of its domain, so a port closes as soon as its
reset is asserted. The rules of function that these ports serve, and every
latency and bound, are given in the Walhalla-MEE specification.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz (100 MHz in ``shift``)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion, at least 8
       ``core_clk`` cycles
   * - ``key_clk``
     - in
     - 1
     - key clock, up to 200 MHz, at any lower frequency and any phase to
       ``core_clk`` (100 MHz in ``shift``)
   * - ``key_rst_n``
     - in
     - 1
     - key reset, active low, asynchronous assertion, at least 4 ``key_clk``
       cycles
   * - ``scan_mode``
     - in
     - 1
     - static and 1 in every test mode, bypasses the reset synchronizers and
       enables every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 152
     - scan chain inputs, see below
   * - ``scan_out``
     - out
     - 152
     - scan chain outputs, see below, all 0 in the RTL

.. list-table:: Scan chain bits
   :header-rows: 1
   :widths: 30 70

   * - bits
     - chains
   * - [22:0]
     - the top's ``core_clk`` chains
   * - [23]
     - the top's ``key_clk`` chain
   * - [24+32s+31 : 24+32s]
     - ``scan_in`` and ``scan_out`` of ``u_slice`` s, for s = 0 to 3

The chains are stitched in layout. In the RTL the top ties ``scan_out[23:0]``
low and each slice ties its own ``scan_out`` low.

Counting the first ``core_clk`` rising edge after ``core_rst_n`` rises as
edge 0, the first handshake on a ``core_clk`` port completes at edge 259 (two
edges of reset synchronizer, 256 of table initialization and one for the
registered ready). The ``reset_core`` run of the testbench shows this for
requests held at the ports from the reset onward. After ``key_rst_n`` rises,
``key_load_ready`` stays low until the synchronized acknowledge from the core
reads 0. The testbench waits for ready in both cases.

NoC port
========

The NoC port is an AXI4 slave. Signals of AXI4 that are not listed (lock,
cache, protection, QoS, region) are not ports of the engine.

.. list-table:: Write address
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``noc_awvalid``
     - in
     - 1
     -
   * - ``noc_awready``
     - out
     - 1
     - low during reset, table initialization and a key install
   * - ``noc_awid``
     - in
     - 8
     - transaction ID
   * - ``noc_awaddr``
     - in
     - 40
     - byte address, or for a configuration packet the operation and line
       count (see `Configuration packets`_)
   * - ``noc_awlen``
     - in
     - 8
     - 3 for a line, 0 for a configuration packet
   * - ``noc_awsize``
     - in
     - 3
     - 4 (16 bytes a beat)
   * - ``noc_awburst``
     - in
     - 2
     - 1 (INCR)
   * - ``noc_awuser``
     - in
     - 12
     - [11] configuration flag, [10:9] key slot, [8:0] tensor

.. list-table:: Write data and response
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``noc_wvalid``
     - in
     - 1
     -
   * - ``noc_wready``
     - out
     - 1
     - low during reset and table initialization
   * - ``noc_wdata``
     - in
     - 128
     - plaintext beat, beat k of a line at byte offset 16k
   * - ``noc_wstrb``
     - in
     - 16
     - all ones for a line
   * - ``noc_wlast``
     - in
     - 1
     - on the last beat of the burst
   * - ``noc_bvalid``
     - out
     - 1
     -
   * - ``noc_bready``
     - in
     - 1
     -
   * - ``noc_bid``
     - out
     - 8
     - ID of the write
   * - ``noc_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR

.. list-table:: Read address and data
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``noc_arvalid``
     - in
     - 1
     -
   * - ``noc_arready``
     - out
     - 1
     - low during reset, table initialization and a key install
   * - ``noc_arid``
     - in
     - 8
     - transaction ID
   * - ``noc_araddr``
     - in
     - 40
     - byte address, [5:0] = 0
   * - ``noc_arlen``
     - in
     - 8
     - 3
   * - ``noc_arsize``
     - in
     - 3
     - 4
   * - ``noc_arburst``
     - in
     - 2
     - 1 (INCR)
   * - ``noc_aruser``
     - in
     - 11
     - [10:9] key slot, [8:0] tensor
   * - ``noc_rvalid``
     - out
     - 1
     -
   * - ``noc_rready``
     - in
     - 1
     -
   * - ``noc_rid``
     - out
     - 8
     - ID of the read
   * - ``noc_rdata``
     - out
     - 128
     - plaintext beat
   * - ``noc_rresp``
     - out
     - 2
     - 0 OKAY, or 2 SLVERR for a refused read and for a beat that the
       controller answered with an error
   * - ``noc_rlast``
     - out
     - 1
     - on the last beat of the burst

A line is ``len`` 3, ``size`` 4, INCR, with address bits [5:0] at 0. A write
line must have full strobes on every beat. The handling of a line and of every
malformed request is given in the specification (Requests, Passes). For the
port:

- A refused write takes all ``awlen`` + 1 of its W beats, drops them and then
  returns SLVERR on B. Nothing is sent to the controller.
- A refused read returns ``arlen`` + 1 beats of SLVERR with ``noc_rlast`` on
  the last. The data of an SLVERR beat carries no information and is not
  checked.
- A write line with a bad strobe goes to the controller with strobes low from
  the first bad beat, and is answered SLVERR on B once the controller has
  answered it.
- AW and W each enter an input register with a skid entry, which takes up to
  two transfers whatever the other channel does. W beats are used in AW
  order.
- A configuration packet (``awlen`` 0, ``awsize`` 4, INCR) leaves the AW
  input register only once its W beat is at the head of the W input register
  and the W beats of every earlier write have gone, and it takes that beat
  then. An AW with the configuration flag and any other shape is a refused
  write and takes all its beats.
- The four R beats of a line come in block order with ``noc_rlast`` on the
  fourth. Beats of reads with different IDs can be interleaved with one
  another on ``noc_r``.
- Responses to requests with different IDs can return in any order.
- A configuration packet is not forwarded to the controller.

Configuration packets
=====================

.. list-table:: Configuration packet
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - ``noc_awuser[11]``
     - 1, configuration flag
   * - ``noc_awuser[10:9]``
     - key slot of the pass's pad, which must be loaded
   * - ``noc_awuser[8:0]``
     - tensor
   * - ``noc_awaddr[21:20]``
     - operation: 0 open a write pass, 1 open a read pass, 2 and 3 refused
   * - ``noc_awaddr[19:6]``
     - line count, 1 to 16,382 (0 and 16,383 are refused)
   * - other ``noc_awaddr`` bits
     - ignored
   * - ``noc_awlen``, ``noc_awsize``, ``noc_awburst``
     - 0, 4, 1 (INCR)
   * - W
     - one beat with ``noc_wlast`` set, data and strobes ignored
   * - B
     - OKAY once the pass is open and its pad has been folded, or SLVERR
       when the packet is refused (see the specification, Opening a pass)

Controller port
===============

The controller port is an AXI4 master. Its ID is the line's slice and tag,
``{slice[1:0], tag[4:0]}``, so the controller sees a distinct ID for every
outstanding transaction and may reorder freely.

.. list-table:: Write address, data and response
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``mc_awvalid``
     - out
     - 1
     -
   * - ``mc_awready``
     - in
     - 1
     -
   * - ``mc_awid``
     - out
     - 7
     - {slice, tag}
   * - ``mc_awaddr``
     - out
     - 40
     - byte address of the line, [5:0] = 0
   * - ``mc_awlen``
     - out
     - 8
     - always 3
   * - ``mc_awsize``
     - out
     - 3
     - always 4
   * - ``mc_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``mc_awuser``
     - out
     - 11
     - [10:9] key slot, [8:0] tensor, copied from the request
   * - ``mc_wvalid``
     - out
     - 1
     -
   * - ``mc_wready``
     - in
     - 1
     -
   * - ``mc_wdata``
     - out
     - 128
     - ciphertext beat
   * - ``mc_wstrb``
     - out
     - 16
     - all ones, or all zeros from the first bad beat of the line
   * - ``mc_wlast``
     - out
     - 1
     - on the fourth beat
   * - ``mc_bvalid``
     - in
     - 1
     -
   * - ``mc_bready``
     - out
     - 1
     -
   * - ``mc_bid``
     - in
     - 7
     - {slice, tag}
   * - ``mc_bresp``
     - in
     - 2
     - any value other than OKAY makes the line's NoC response SLVERR, and
       the line is still folded

.. list-table:: Read address and data
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``mc_arvalid``
     - out
     - 1
     -
   * - ``mc_arready``
     - in
     - 1
     -
   * - ``mc_arid``
     - out
     - 7
     - {slice, tag}
   * - ``mc_araddr``
     - out
     - 40
     - byte address of the line, [5:0] = 0
   * - ``mc_arlen``, ``mc_arsize``, ``mc_arburst``
     - out
     - 8, 3, 2
     - always 3, 4 and 1 (INCR)
   * - ``mc_aruser``
     - out
     - 11
     - [10:9] key slot, [8:0] tensor
   * - ``mc_rvalid``
     - in
     - 1
     -
   * - ``mc_rready``
     - out
     - 1
     - low once the R input register and its skid entry both hold beats,
       which wait for their keystream, for their slice, or while a slice's
       hash buffer is nearly full
   * - ``mc_rid``
     - in
     - 7
     - {slice, tag}
   * - ``mc_rdata``
     - in
     - 128
     - ciphertext beat
   * - ``mc_rresp``
     - in
     - 2
     - any value other than OKAY gives SLVERR on that ``noc_r`` beat, and the
       line is counted by its pass but not folded, so a read pass closes with
       poison kept
   * - ``mc_rlast``
     - in
     - 1
     - expected on the fourth beat, not used (each tag counts its own beats)

The controller is expected to return the four beats of a line together. The
outcome when it does not is given under `Meeting requests`_. An R beat or a
B response whose tag has no line in flight is dropped.

Key load port
=============

All signals of this port are on ``key_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``key_load_valid``
     - in
     - 1
     - a key word is offered
   * - ``key_load_ready``
     - out
     - 1
     - the front end takes a word
   * - ``key_load_slot``
     - in
     - 2
     - key slot, used as given with the fourth word
   * - ``key_load_data``
     - in
     - 32
     - key word, first key[127:96], fourth key[31:0]

A word is taken in a cycle with ``key_load_valid`` and ``key_load_ready``
both high. After the fourth word ``key_load_ready`` goes low, and it returns
high only after the core has installed the key, or dropped it in a core
reset, and the acknowledge has returned to 0. Until then a further load
waits. The install is described in the specification (Keys).

Poison query port
=================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``poison_req_valid``
     - in
     - 1
     -
   * - ``poison_req_ready``
     - out
     - 1
     -
   * - ``poison_req_tensor``
     - in
     - 9
     - tensor to query
   * - ``poison_resp_valid``
     - out
     - 1
     -
   * - ``poison_resp_ready``
     - in
     - 1
     -
   * - ``poison_resp_poison``
     - out
     - 1
     - the tensor's poison bit, and 1 while a pass is open on the tensor
   * - ``poison_resp_open``
     - out
     - 1
     - 1 while a pass is open on the tensor (lines remaining not 0)

Each accepted request gets one response. The port takes one query at a
time, so ``poison_req_ready`` is low from the cycle after a request is taken
up to and including the cycle of its response handshake. Both response bits
come from the same tensor-table read. Poison is final only when
``poison_resp_open`` is 0.

Slice ports
===========

``mee_slice`` is hardened and placed four times. Every port is on
``core_clk`` and every signal pin is on the slice's north edge. Every input
enters a register of the slice and every output leaves one.

.. list-table:: Clock, reset, test
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, already synchronized and registered at the top,
       registered once more in the slice
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - 32 chains, ``scan_out`` tied low in the RTL

.. list-table:: Dispatch and round keys, from the top
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``rq_valid``
     - in
     - 1
     - request, taken into the slice input register and never sent without
       a free tag
   * - ``rq_tag``
     - in
     - 5
     - tag, free in the top's allocation vector
   * - ``rq_kind``
     - in
     - 2
     - 0 read line, 1 write line, 2 pad, 3 hash key
   * - ``rq_slot``
     - in
     - 2
     - key slot
   * - ``rq_tensor``
     - in
     - 9
     -
   * - ``rq_addr``
     - in
     - 34
     - line address (byte address [39:6]), 0 for pad and hash key
   * - ``rq_version``
     - in
     - 48
     - tensor-table version as read
   * - ``rq_next``
     - in
     - 1
     - use ``rq_version`` + 1 (write lines, pads of write passes), added by
       the slice after its input register
   * - ``rq_noc_id``
     - in
     - 8
     - NoC ID, returned on ``xo_noc_id`` for lines and ``res_noc_id`` for
       results
   * - ``rq_fold``
     - in
     - 1
     - the line is in an open pass of its direction, so it is hashed and
       returns a result (always 1 for pads)
   * - ``rk_valid``
     - in
     - 1
     - round-key write, broadcast to all slices during a key install
   * - ``rk_slot``
     - in
     - 2
     -
   * - ``rk_round``
     - in
     - 4
     - 0 to 10
   * - ``rk_data``
     - in
     - 128
     - round key

.. list-table:: Beats and keystream
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``xf_valid``
     - in
     - 1
     - a beat to XOR: read ciphertext from the controller or write plaintext
       from the NoC, taken into the keystream request register
   * - ``xf_tag``
     - in
     - 5
     -
   * - ``xf_block``
     - in
     - 2
     - beat index 0 to 3, which is the keystream block
   * - ``xf_data``
     - in
     - 128
     -
   * - ``xf_bad``
     - in
     - 1
     - write beat without full strobes or a later beat of such a line, or
       a read beat with a controller error. The line is not hashed, and its
       result has ``res_error`` 1 and ``res_fold`` 0.
   * - ``xf_side``
     - in
     - 4
     - opaque to the slice, returned on ``xo_side``
   * - ``xf_ready``
     - out
     - 1
     - registered, 1 when a beat presented in this cycle is taken, and low
       from the cycle after a data block has waited four cycles for the
       buffer port until the lanes' output register holds no data block
   * - ``ks_ready``
     - out
     - 32
     - registered, per tag, set when all four keystream blocks of the line
       are in the buffer and cleared when the tag is freed
   * - ``hash_busy``
     - out
     - 1
     - registered, set while the ciphertext buffer has fewer than 8 of its
       16 beat entries free
   * - ``xo_valid``
     - out
     - 1
     - slice output register
   * - ``xo_tag``, ``xo_block``
     - out
     - 5, 2
     -
   * - ``xo_data``
     - out
     - 128
     - ``xf_data`` XOR keystream block
   * - ``xo_noc_id``
     - out
     - 8
     - from the tag state
   * - ``xo_side``
     - out
     - 4
     - ``xf_side`` of the beat

.. list-table:: Write responses and results
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``bq_valid``
     - in
     - 1
     - controller write response for a tag of this slice
   * - ``bq_tag``
     - in
     - 5
     -
   * - ``bq_error``
     - in
     - 1
     - ``mc_bresp`` was not OKAY
   * - ``res_valid``
     - out
     - 1
     - result of a line in a pass or of a pad, held until ``res_ready``
   * - ``res_ready``
     - in
     - 1
     -
   * - ``res_pad``
     - out
     - 1
     - 1 pad, 0 line
   * - ``res_fold``
     - out
     - 1
     - 1 fold ``res_value``, 0 count only (bad or unhashable line)
   * - ``res_b``
     - out
     - 1
     - a NoC B follows the table update (write lines, and pads, whose B is
       the configuration packet's)
   * - ``res_error``
     - out
     - 1
     - the B is SLVERR (bad strobe or controller error)
   * - ``res_tensor``
     - out
     - 9
     -
   * - ``res_noc_id``
     - out
     - 8
     -
   * - ``res_value``
     - out
     - 64
     - masked line hash, or the pad
   * - ``tag_free``
     - out
     - 32
     - registered one-cycle pulse per tag when the tag is finished and its
       state cleared

The top and the slice keep these rules:

- A write line's result is sent only after both its hash and its ``bq``, and
  its tag is freed after the result is taken.
- A read line with ``rq_fold`` 1 is freed after its fourth beat has been XORed
  and its result taken, and with ``rq_fold`` 0 after its fourth beat.
- A pad frees its tag when its result is taken, and a hash-key request when
  its H register is written.
- The top dispatches a tag again no earlier than the cycle after its
  ``tag_free`` pulse.
- The top presents a beat on ``xf_*`` only for a tag whose ``ks_ready`` bit
  is set, and only while ``xf_ready`` is 1. It takes ``ks_ready`` and
  ``hash_busy`` through a register of its own, and uses only ``xf_ready`` in
  its own cycle.
- The beats of one line arrive in block order 0 to 3. The slice judges
  interleaving for each direction on its own. A beat of another line of the
  same direction, in a pass or not, before a line's block 3 marks both lines
  unhashable (``res_fold`` 0), and the slice still XORs them correctly. Read
  and write beats may alternate without effect. The top sends write lines one
  at a time, and it does not start a write line on a slice while a read line
  is part-way through there or the reverse, so only a controller that
  interleaves read lines makes lines unhashable.
- ``hash_busy`` leaves a margin of 8 beats for beats already in flight, one of
  them for the top's register. While it is set the top sends no read beat to
  any slice and no write beat to this slice.

Meeting requests
================

The tables below give the outcome wherever requests can meet on one tensor,
line address, ID, tag, key slot or table port. Where the order is free, the
testbench must accept every outcome listed.

.. list-table:: On one tensor
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - configuration packet and a write line of the tensor, in either order,
       in any cycles
     - AW order holds. The later one sees the table write of the earlier,
       so a line sent in the cycle after an open belongs to the pass.
   * - open of a pass and a read of the tensor that is outstanding when the
       packet is sent, or is sent before the packet's B
     - Free, and outside the protocol. The read can be looked up before or
       after the open. Before a read-pass open it is decrypted but not
       folded, and the pass then waits for a line that never comes. After it
       the read is counted and folded as a line of the pass, which closes one
       item early. Across a write pass it is decrypted with either version.
       The NoC master sends an open only when no read of the tensor is
       outstanding, and the reads of a read pass only after the packet's B.
   * - read of the tensor and the close of a write pass
     - A read accepted in or after the cycle of the pass's last B handshake
       uses the committed version. One accepted before it may use the
       version before the close. See `Around the last B of a write pass`_
       for each revision.
   * - open sent before the previous write pass's last B
     - Free. An open looked up before the closing result's table read finds
       the pass open and is refused with SLVERR. One looked up later waits
       until the close is written and is then taken. An open sent after the
       last B is never refused, and neither is one accepted up to six cycles
       before it (`Around the last B of a write pass`_).
   * - open while a pass is open
     - SLVERR, nothing changes, and the open pass goes on.
   * - two results of one tensor, from any slices, in any cycles
     - Free order. Each is applied once, the fold does not depend on the
       order, and the pass closes on its last item, which may be the pad or
       any line.
   * - more lines than the count
     - A programming error of the NoC master, which no hardware tracks. The
       pass closes after count + 1 results, whichever come first. A result
       that arrives while no pass is open changes nothing, and a write's B is
       then SLVERR. A write looked up after the close is refused. A result
       that arrives after the tensor's next pass has opened is folded into
       that pass, whose check then fails, so the tensor stays poisoned until
       a correct write pass and read pass.
   * - fewer lines than the count
     - The pass stays open and the tensor poisoned, and opens are refused,
       until the missing items arrive or a core reset.
   * - line after its pass has closed
     - Write: SLVERR, not forwarded. This includes a write line looked up in
       the cycle in which the close is queued or the cycle before. Read:
       decrypted with the table version, not folded.
   * - write during a read pass
     - SLVERR, not forwarded.
   * - read during a write pass
     - Decrypted with the table version and not folded. Lines not yet
       rewritten return their old plaintext, and lines already rewritten
       return unusable data. Which of the two depends on the controller.
   * - poison query and a close or open of the tensor
     - Free. The response shows the entry before or after, and both bits
       come from the same entry.

.. list-table:: On one line address
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two reads of one line with different IDs
     - Both are forwarded with their own tags and complete in any order,
       with the same plaintext unless a close came between their lookups. In
       a read pass both are folded, so the check fails.
   * - two writes of one line in one write pass
     - Both are forwarded under the same keystream, which exposes the XOR of
       the two plaintexts on the controller bus. DRAM keeps the one that the
       controller writes last, both are folded, and the next read check
       fails. A write pass must write each line once.
   * - write and read of one line in flight together
     - The controller's order decides what the read returns, as for a read
       during a write pass.

.. list-table:: On one ID or tag
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a request whose NoC ID is outstanding in the same direction
     - It waits until that transaction has completed (its B handshake, or
       the handshake of its last R beat), so responses of one ID return in
       request order. This holds for refused requests and configuration
       packets too.
   * - the same NoC ID in the two directions
     - Independent.
   * - different NoC IDs
     - Responses in any order. R beats of different IDs can interleave.
   * - one controller ID
     - Never outstanding twice. A tag is reused only after it is freed, which
       follows the controller's B of a write or the fourth R beat of a read.
   * - R beats of two lines interleaved by the controller
     - Lines of different slices (``mc_rid[6:5]``) are unaffected. Within
       one slice both lines are decrypted correctly but counted without
       being folded, whether or not each is in a pass, so a read pass that
       holds either closes with poison kept, whatever its fold. The
       interleaving also appears on ``noc_r``.
   * - a controller response with an ID that has nothing outstanding
     - Outside the protocol. It can only follow a core reset that did not
       reset the controller. An R beat or a B response whose tag has no line
       in flight is dropped.

.. list-table:: On one key slot
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - key load during traffic
     - ``noc_awready`` and ``noc_arready`` go low and the install waits for
       every earlier request to finish. Requests accepted before it use the
       old key, those after it the new one. W, R, B and poison queries go on.
   * - key load into a slot that an open pass uses
     - The pass's later lines use the new key and H, so the pass fails its
       check.
   * - second key load while the first waits or installs
     - Its words are not taken (``key_load_ready`` low) until the first
       install is complete.
   * - key reset during a key load
     - The slot receives the whole new key or stays as it was, never part of
       a key. Which one depends on whether the core had taken the request.
   * - request naming a slot that is being installed
     - Requests are held during the install, so a request sees the slot
       before it (SLVERR if it was never loaded) or after it.

.. list-table:: On one table port
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - table write and a lookup, integrity read or poison query on one bank
     - The write goes first, in the cycle after it is queued. The others
       wait.
   * - integrity read and a lookup on one bank
     - The integrity read goes first, and the bank takes no lookup in the
       next cycle either.
   * - AW and AR lookups in one cycle
     - One lookup a cycle for both channels. When both wait, the preference
       changes every cycle.
   * - a lookup and a poison query on one bank
     - The lookup goes first, unless the query has waited three cycles. A
       query waits at most nine cycles for the port.
   * - configuration packet and lines on the W channel
     - W beats are used in AW order. The packet's single beat is dropped.

Around the last B of a write pass
---------------------------------

The outcome for a read or a configuration packet of a tensor whose write
pass is closing depends on the cycle of its ``noc_ar`` or ``noc_aw``
handshake, counted from the handshake of the pass's last B. The table holds
when that B leaves as early as it can, which is two cycles after the close is
queued into the table write register.

.. list-table:: Read or packet of the tensor around the last B
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - handshake from the last B
     - read, base revision
     - read, ECO revision
     - packet, both revisions
     - poison in the entry found
   * - -5
     - old or committed version
     - committed version
     - accepted
     - set
   * - -4
     - old or committed version
     - committed version
     - accepted
     - set
   * - -3
     - old or committed version
     - committed version
     - accepted
     - set
   * - -2
     - committed version
     - committed version
     - accepted
     - set
   * - -1
     - committed version
     - committed version
     - accepted
     - set
   * - 0
     - committed version
     - committed version
     - accepted
     - set
   * - +1
     - committed version
     - committed version
     - accepted
     - set
   * - +2
     - committed version
     - committed version
     - accepted
     - set
   * - +3
     - committed version
     - committed version
     - accepted
     - set

A read that uses the old version is decrypted with the version before the
close, so its plaintext is wrong for lines that the pass rewrote. In the
rows marked "old or committed" a read looked up at once uses the old
version, and one held at the table port by other traffic can use the
committed one. When the last B comes later than the earliest cycle, a row
can only move towards the committed version and acceptance, because the
outcome depends on the distance from the close alone (see the specification, Completion of a write
pass). In the ECO revision a read accepted six cycles before the last B
still uses the committed version, and in both revisions a packet accepted
then is still accepted. From seven cycles before the last B, reads can use
either version in both revisions and packets can be refused with SLVERR.
