=============
Design review
=============

Before design work started, the plan was reviewed by engineers who had no part
in it and who had only the requirements and the plan. Each worked concrete
cases through it, one looking at ordinary operation (O), one at limits,
errors and mode changes (L) and one at the budgets (B). A second review of the
revised plan found S1 to S6. Every finding has been fixed in the
specification, and the last column names the testbench run (``+test=NAME``)
or the run record that covers it. A later change of the architecture gets
the same review, and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 34 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - high
     - A DMA stream issued on one ID waited for each request to complete
       before the next, about one line per 41 cycles (1.6 GB/s).
     - The NoC master gives each outstanding transaction of a direction its
       own ID. A reused ID still waits, so its order holds.
     - ``workload`` (unique IDs), ``ordering`` (reused ID, order and
       completion)
   * - O2
     - high
     - The version commit of a write pass came up to about 18 cycles after
       the last line's B (27 with the hash unit busy), and lookups could
       starve it, so a read after the fence used the old version.
     - A line's B leaves only once its table update is queued, a queued
       write takes the port by the next cycle, and both tables forward to
       the next update of the tensor. At most two cycles of stale window are
       left (see S3).
     - ``ordering`` (read one cycle after the last B), table-pipeline
       protocol model
   * - O3
     - high
     - An open carried in the W beat reached the table after the next AW's
       lookup, so the first lines of the pass used the old version and were
       not folded.
     - Operation and line count ride in the configuration AW and take effect
       in AW order. Write-channel lookups never overtake write-channel table
       writes.
     - ``ordering`` (open, then a line in the next cycle)
   * - O4
     - high
     - R beats of two lines of one slice, interleaved by the controller,
       were mixed into one Horner chain, so an intact pass stayed poisoned.
     - The controller is expected to return a line's beats together.
       Interleaved lines still decrypt correctly and are counted without
       being folded, so their pass keeps poison.
     - ``controller`` (interleaved beats: plaintext correct, poison kept)
   * - O5
     - medium
     - With the slice picked by address bits [7:6], a 1,024-byte row pitch
       sent every line to one slice (3.2 GB/s).
     - Lines go to the slices in rotation by arrival, skipping a slice with
       no free tag.
     - ``workload`` (strided addresses)
   * - O6
     - low
     - Reads holding the keystream buffer's port for ten cycles left a
       finished wave with nowhere to go.
     - The lanes hold while their output register is full, and a block that
       has waited its bound takes the port.
     - ``controller`` (back-to-back reads of one slice during waves)
   * - L1
     - high
     - A key reset during an install cleared the held key while the core was
       still expanding it, and the slot was marked loaded with an all-zero
       key.
     - The core copies key and slot on the first synchronized request and
       acknowledges from its copy. After a key reset ``key_load_ready`` stays
       low until the acknowledge reads 0.
     - ``reset_key`` (reset in each handshake cycle), ``keys``
   * - L2
     - high
     - Poison queries every cycle, or lookups streaming to one bank, kept a
       table write out of the port, so a close never landed and poison was
       polled forever.
     - A queued table write takes the port by the next cycle, ahead of
       lookups and queries.
     - ``poison`` (query every cycle during a close)
   * - L3
     - medium
     - A request accepted but held by the same-ID wait during a key load was
       dispatched after the install and used the new key.
     - The install waits until the request unit holds no accepted request
       and every slice is empty. The specification states the worst wait.
     - ``keys`` (key load while a reused-ID read is held)
   * - L4
     - medium
     - With reset synchronizers of scan flops, registered ready outputs stayed
       high for two cycles into a reset and accepted transfers that were then
       lost.
     - Synchronizer stages are asynchronous-reset flops off the chains, and
       every valid and ready output is gated by the synchronizer output.
     - ``reset_core``, ``reset_key``, ``reset_both`` (mid-transfer, first
       access after the reset)
   * - L5
     - medium
     - A bad strobe on beat 3 arrived after beats 0 to 2 had gone to the
       controller, so the line could not be held back and its pass count
       stayed one high.
     - From the first bad beat the line goes out with strobes low, is
       answered with SLVERR and is counted without being folded.
     - ``malformed`` (bad strobe on each beat)
   * - L6
     - high
     - A write outside a pass reused the table version, so rewriting a line
       repeated its keystream and put P1 XOR P2 on the bus.
     - A write outside an open write pass is answered with SLVERR and not
       forwarded.
     - ``ordering`` (write outside a pass, second write pass on a new
       version)
   * - B1
     - high
     - At two lanes a pad wave per pass open had no spare slot, and 16-line
       passes ran at 5.6 cycles a line.
     - Three lanes, which also carry the mask block of S1 and leave a sixth
       of the wave capacity in hand. The specification states the cost of an
       open, and the workload reports a figure with opens in its window.
     - ``workload`` (``cycles_per_line``, ``cycles_per_line_with_opens``)
   * - B2
     - high
     - A table S-box costs about 650 cells, which put two lanes at 38,000 to
       40,000 cells, and a composite-field S-box misses the one-cycle round
       at the slow corner unless much of it is SLVT.
     - The S-box is chosen from one lane synthesized and timed at the slow
       corner before the slice is written, and the Vt mix is budgeted from
       it. The planned size is corrected from the first synthesis, not the
       function.
     - lane timing run, first synthesis cell count, Vt share (run records)
   * - B3
     - high
     - MAC-table macros of 84 um across the north strip left only M6 to carry
       about 1,000 wires over them (93% of its tracks, 140% with the NoC pins
       above).
     - Tensor table at the west edge, MAC table at the east edge, NoC
       interface and data paths between them, and slice pins on the part of
       their north edge that faces the middle.
     - global route of the top with its congestion map (run record)
   * - B4
     - low
     - A top dispatch register in front of the slice's input register put
       the last keystream block at the end of cycle 28, with no spare cycle.
     - The slice's input register is the dispatch register, driven from the
       table data register.
     - ``latency`` (``request_to_keystream_cycles``)
   * - S1
     - high
     - The XOR fold of line hashes missed tampering that touches two lines:
       the same flip in two lines cancelled, and swapping the ciphertexts of
       two lines passed.
     - Each line's hash is multiplied by a secret mask M = AES(K, mask block
       of tensor, version and address) before folding. This fifth block per
       line is why a slice has three lanes.
     - ``passes`` (same flip in two lines, two lines swapped)
   * - S2
     - high
     - Counter blocks repeated under one key across tensors (same version
       and address) and after a core reset (versions restart at 0).
     - The 9-bit tensor ID is part of the counter block, and every key
       loaded after a core reset must be new.
     - ``passes`` and ``random`` (ciphertext against the reference model's
       counter blocks), ``reset_core`` (slots unloaded after the reset). Key
       freshness is the root of trust's duty and is not testable here.
   * - S3
     - high
     - A write pass could commit its version long after its last line's B,
       because its pad waited behind a busy slice.
     - The configuration packet's B is returned only after its pad is
       folded, and a pass's writes are complete when that B and every line's
       B have returned. After the last of them the stale window is at most
       two cycles.
     - ``poison`` (pad delayed behind a busy slice), ``ordering`` (read
       after the last B)
   * - S4
     - high
     - A second key load overwrote a key that was still waiting for its
       install.
     - The core's acknowledge stays high until the pending key's install is
       complete, and ``key_load_ready`` stays low until the synchronized
       acknowledge has returned to 0.
     - ``keys`` (second key load during an install)
   * - S5
     - medium
     - A key install changed H for lines that had been accepted but not yet
       hashed, so their pass failed.
     - Fixed differently from the review's proposal: the install waits until
       every tag of every slice is free, so every earlier line is hashed with
       the old H. Requests are held meanwhile, and the specification states
       the worst wait.
     - ``keys`` (install with reads outstanding at the controller)
   * - S6
     - medium
     - The poison query could not tell an unfinished check from a failed one.
     - ``poison_resp_open`` is returned with the poison bit from the same
       table read, and poison is final only when it is 0.
     - ``poison`` (the pass-open bit)
