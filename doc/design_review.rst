=============
Design review
=============

Before design work started, the plan was reviewed by engineers who had no part
in it and who had only the requirements and the plan. Each worked concrete
cases through it, one looking at ordinary operation (O), one at limits,
errors and mode changes (L) and one at the budgets (B). A second review of the
revised plan found S1 to S6. Every finding has been fixed in the
specification. Faults found later by the runs and by the protocol models are
added as I1 to I4. The last column names the testbench run (``+test=NAME``),
the run record (by its title) or the protocol model that covers each row. A
later change of the architecture gets the same review, and its findings are
added here. The plan for spare cells and a metal-only ECO (release 1.1) was
reviewed before work, and its findings are W1 to W4. The plan that completes
release 1.1 (the metal-only bypass fixed in the base, and the release bars at
every level) was reviewed the same way before it was filed, and its findings
are Y1 to Y5. The plan for release 1.2 (power recovery in the release 1.1
outline, with the testbench locked) was reviewed before it was filed, and its
findings are P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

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
     - ``workload`` (unique IDs), ``ordering`` (four reads and four writes on
       one ID with the controller answering the first last)
   * - O2
     - high
     - The version commit of a write pass came up to about 18 cycles after
       the last line's B (27 with the hash unit busy), and lookups could
       starve it, so a read after the fence used the old version.
     - A line's B leaves only once its table update stands in the table
       write register, a queued write takes the port in the next cycle, and
       both tables forward to the next update of the tensor. A read accepted
       in or after the first cycle of the last B sees the committed version,
       so no stale window is left after B.
     - ``ordering`` (reads taken one to six cycles after the last B, all on
       the new version), protocol models (``pipeline_base_no_window``)
   * - O3
     - high
     - An open carried in the W beat reached the table after the next AW's
       lookup, so the first lines of the pass used the old version and were
       not folded.
     - Operation and line count ride in the configuration AW and take effect
       in AW order. Write-channel lookups are stalled while a pass open is in
       flight.
     - ``ordering`` (a line in the cycle after its open), seeded fault of the
       protocol models (AW lookup that does not wait behind an open)
   * - O4
     - high
     - R beats of two lines of one slice, interleaved by the controller,
       were mixed into one Horner chain, so an intact pass stayed poisoned.
     - The controller is expected to return a line's beats together.
       Interleaved lines still decrypt correctly and are counted without
       being folded, so their pass keeps poison.
     - ``controller`` (interleaved R beats of two lines of one slice),
       ``random`` (seeds 3 and 32 found a pass line interleaved with a read
       outside a pass), the slice's unit testbench (pairs of lines with
       alternating beats)
   * - O5
     - medium
     - With the slice picked by address bits [7:6], a 1,024-byte row pitch
       sent every line to one slice (3.2 GB/s).
     - Lines go to the slices in rotation by arrival, skipping a slice with
       no free tag.
     - ``workload`` (1 KiB address stride)
   * - O6
     - low
     - Reads holding the keystream buffer's port for ten cycles left a
       finished wave with nowhere to go.
     - The lanes never hold. A data block that has waited four cycles for the
       port lowers ``xf_ready`` until the lanes' output register is empty,
       which takes at most eight cycles.
     - ``controller`` (one slice's lines returned back to back while waves
       run), the slice's unit testbench (drain of the output register)
   * - L1
     - high
     - A key reset during an install cleared the held key while the core was
       still expanding it, and the slot was marked loaded with an all-zero
       key.
     - The core copies key and slot on the first synchronized request and
       acknowledges from its copy. After a key reset ``key_load_ready`` stays
       low until the acknowledge reads 0.
     - ``reset_key`` (a key reset in each cycle of a key handshake), ``keys``
   * - L2
     - high
     - Poison queries every cycle, or lookups streaming to one bank, kept a
       table write out of the port, so a close never landed and poison was
       polled forever.
     - A queued table write takes the port in the next cycle, ahead of
       lookups and queries.
     - ``poison`` (a query every cycle on the tensor and its bank neighbour
       while passes close), protocol models (a query waits at most six
       cycles at the model's size, nine in the design)
   * - L3
     - medium
     - A request accepted but held by the same-ID wait during a key load was
       dispatched after the install and used the new key.
     - The install waits until the request unit holds no accepted request
       and every slice is empty. The specification states the worst wait.
     - ``keys`` (a load while a read waits behind another of its ID), seeded
       fault of the protocol models
   * - L4
     - medium
     - With reset synchronizers of scan flops, registered ready outputs stayed
       high for two cycles into a reset and accepted transfers that were then
       lost.
     - Synchronizer stages are asynchronous-reset flops off the chains, and
       every valid and ready output is gated by the synchronizer output.
     - ``reset_core``, ``reset_key``, ``reset_both``, and the port check of
       every run (no transfer during a reset or the initialization)
   * - L5
     - medium
     - A bad strobe on beat 3 arrived after beats 0 to 2 had gone to the
       controller, so the line could not be held back and its pass count
       stayed one high.
     - From the first bad beat the line goes out with strobes low, is
       answered with SLVERR and is counted without being folded.
     - ``malformed`` (a bad strobe on each beat in turn)
   * - L6
     - high
     - A write outside a pass reused the table version, so rewriting a line
       repeated its keystream and put P1 XOR P2 on the bus.
     - A write outside an open write pass is answered with SLVERR and not
       forwarded.
     - ``ordering`` (writes outside a write pass and during a read pass, a
       second write pass of the same plaintext with new ciphertext)
   * - B1
     - high
     - At two lanes a pad wave per pass open had no spare slot, and 16-line
       passes ran at 5.6 cycles a line.
     - Three lanes, which also carry the mask block of S1 and leave a sixth
       of the wave capacity in hand. The specification states the cost of an
       open, and the workload reports a figure with opens in its window.
     - ``workload`` (``cycles_per_line``, ``cycles_per_line_with_opens``),
       see the note below the table
   * - B2
     - high
     - A table S-box costs about 650 cells, which put two lanes at 38,000 to
       40,000 cells, and a composite-field S-box misses the one-cycle round
       at the slow corner unless much of it is SLVT.
     - The S-box is chosen from one lane synthesized and timed at the slow
       corner before the slice is written, and the Vt mix is budgeted from
       it. The planned size is corrected from the first synthesis, not the
       function.
     - "Round lane timing and the S-box structure", "Slice fixes from the
       top-level testbench" (39,954 cells synthesized), SLVT shares in
       "Slice clock tree, routing and views" and "Top clock tree and
       routing"
   * - B3
     - high
     - MAC-table macros of 84 um across the north strip left only M6 to carry
       about 1,000 wires over them (93% of its tracks, 140% with the NoC pins
       above).
     - Tensor table at the west edge, MAC table at the east edge, NoC
       interface and data paths between them, and slice pins in the middle
       of their north edges.
     - "Top clock tree and routing" (global route and its congestion map)
   * - B4
     - low
     - A top dispatch register in front of the slice's input register put
       the last keystream block at the end of cycle 28, with no spare cycle.
     - The slice's input register is the dispatch register, driven from the
       table data register.
     - ``latency`` (``request_to_keystream_cycles``), the slice's unit
       testbench (cycle of each wave and buffer write)
   * - S1
     - high
     - The XOR fold of line hashes missed tampering that touches two lines:
       the same flip in two lines cancelled, and swapping the ciphertexts of
       two lines passed.
     - Each line's hash is multiplied by a secret mask M = AES(K, mask block
       of tensor, version and address) before folding. This fifth block per
       line is why a slice has three lanes.
     - ``passes`` (the same flip in two lines, two lines swapped)
   * - S2
     - high
     - Counter blocks repeated under one key across tensors (same version
       and address) and after a core reset (versions restart at 0).
     - The 9-bit tensor ID is part of the counter block, and every key
       loaded after a core reset must be new.
     - ``passes`` and ``random`` (ciphertext against the testbench's own
       counter blocks), ``reset_core`` (slots unloaded after the reset). Key
       freshness is the root of trust's duty and is not testable here.
   * - S3
     - high
     - A write pass could commit its version long after its last line's B,
       because its pad waited behind a busy slice.
     - The configuration packet's B is returned only after its pad is
       folded, and a pass's writes are complete when that B and every line's
       B have returned. No stale window is left after the last of them.
     - ``poison`` (a pad that waits behind slices busy with reads),
       ``ordering`` (reads right after the last B)
   * - S4
     - high
     - A second key load overwrote a key that was still waiting for its
       install.
     - The core's acknowledge stays high until the pending key's install is
       complete, and ``key_load_ready`` stays low until the synchronized
       acknowledge has returned to 0.
     - ``keys`` (two loads back to back)
   * - S5
     - medium
     - A key install changed H for lines that had been accepted but not yet
       hashed, so their pass failed.
     - Fixed differently from the review's proposal: the install waits until
       every tag of every slice is free, so every earlier line is hashed with
       the old H. Requests are held meanwhile, and the specification states
       the worst wait.
     - ``keys`` (an install that waits for reads held at the controller)
   * - S6
     - medium
     - The poison query could not tell an unfinished check from a failed one.
     - ``poison_resp_open`` is returned with the poison bit from the same
       table read, and poison is final only when it is 0.
     - ``poison`` (the open bit before, during and after a pass)
   * - I1
     - medium
     - Synthesis mapped each reset synchronizer's scan bypass onto an OA222
       with the consensus term (pin OR stage 2). In functional mode the term
       is redundant, but the raw reset pin then reached all 1,103
       ``core_clk`` and 136 ``key_clk`` registers, and the crossing check
       failed on 1,371 crossings.
     - The bypass is instantiated as an INVx1 and an OA22x2 cell in the
       reset synchronizer wrapper, so the pin reaches only the two stages
       and the OA22.
     - "Reset bypass and the crossing check at the top", sign-off's
       crossing check
   * - I2
     - medium
     - The top's 15 ``core_clk`` chains held up to 403 flops, over the
       limit of 400, once the top's logic had grown past its estimate.
     - The top has 24 chains of its own (23 on ``core_clk`` of 278 or 279
       flops, one on ``key_clk`` of 135), and the scan ports are 152 bits
       wide.
     - "Top placement timing at SS" (floorplan and scan check), the scan
       shift simulation
   * - I3
     - low
     - Lines beyond a pass's count are not refused. A late result can land
       in the tensor's next pass, whose fold then mismatches, so an intact
       tensor stays poisoned.
     - None in hardware, because no table tracks the lines of a pass. Such
       lines are a programming error of the NoC master. The tensor stays
       poisoned until a correct write pass and read pass, so the fault
       fails safe. The specification and the integration notes state it.
     - Not covered. No testbench run sends lines beyond the count, and the
       protocol models leave them out.
   * - I4
     - medium
     - A read sent before a configuration packet of its tensor was looked up
       after the open. In a read pass it was folded as a line of the pass,
       which closed one item early. Across a write pass it used either
       version.
     - The NoC master sends an open only when no read of the tensor is
       outstanding, as the specification and the integration notes state.
     - message model (its counterexample), not yet a testbench run
   * - W1
     - high
     - An all-RVT bypass bank. Release 1.0's ECO added at least 13 LVT and
       11 SLVT cells, and in RVT its AO332 and AO21 select is about 40 ps
       slower at SS, against +31 and +38 ps on the bypass's worst paths.
     - The bank holds release 1.0's added masters with their threshold
       voltages, and a quarter more of each.
     - floorplan and scan check, item ``spares:bank`` on the placed and
       routed top; record "Release 1.1: spare cells and the metal-only ECO"
   * - W2
     - high
     - A bank placed with the floorplan stands far from registers that are
       placed only later. A compare 20 um off its drivers adds about 3.5 fF,
       about 23 ps on a register's QN, on a path that release 1.0's ECO
       already took from +66.7 to +26.7 ps. Release 1.0 also needed 12
       buffers on tapped base nets, and SDFHx4 flops.
     - The compare part and the flops are placed after global placement at
       the placed middle of their drivers and fixed, the flops are on
       ``core_clk`` before the tree and are SDFHx4, and 16 tap buffers
       stand beside the tapped registers.
     - floorplan and scan check, items ``spares:flops_on_clock``,
       ``spares:flops_on_chains`` and ``spares:flops_on_leaves``; record
       "Release 1.1: spare cells and the metal-only ECO" (distance of each
       used spare)
   * - W3
     - medium
     - The floorplan check runs in CI on the scan and placed DEFs, which
       have no tree, so an item for spare flops on clock leaves cannot run
       there, and spares placed before the scan stage would make the check
       take the scan DEF for a placed one and skip its starting utilization.
     - Clock net and chain membership are checked from placement on, leaves
       on routed DEFs, and spares are left out of the check's test for a
       placed DEF and out of both utilizations.
     - floorplan and scan check on ``2_5_scan.def`` (``outline:utilization``
       stays) and on ``6_final.def`` (``spares:flops_on_leaves``)
   * - W4
     - low
     - The kit's RVT library has no 2:1 mux, and its hold buffers are xp67
       cells that the flow's dont-use list bars, so fixes synthesized by the
       flow would never map onto them.
     - Clusters hold only masters that the dont-use list allows, and a mux
       is built from an AO22 and an inverter.
     - floorplan and scan check, item ``spares:masters``
   * - Y1
     - high
     - Spares beside the far register that the metal-only change missed on:
       its D is an AND of 48 selects that must stand at the read data, so a
       135 um run only splits into several buffered nets. The stage took any
       region spare before any other, and a new bank part named as the region
       would stretch its box, or under another name fail the mix and Vt
       items.
     - The registers whose D the change alters are kept beside the region
       after global placement and their Q paths closed in the base; the
       metal-only stage chooses spares by cost over all its patterns; weak
       base gates that the change loads from afar get a gate tap, a bank part
       of its own name (``bypass_gatetap``) that the floorplan check counts.
     - floorplan and scan check, items ``macro:eco_region_registers`` and
       ``spares:bank_gate_taps`` on the placed and routed top (the first
       fails on release 1.1's top); the metal-only stage's routed timing and
       sign-off run in record "Release 1.1: the metal-only bypass closed in
       the base"
   * - Y2
     - high
     - One sign-off configuration, frozen-check target, floorplan, scan and
       picture targets served only the all-layer build, the except-list
       generator stopped on a stage that removes no gate, and stage timing
       alone left gate-level simulation, DRC, power and drop unrun on the
       metal-only layout.
     - The metal-only revision had its own configuration
       (``signoff/mee_eco_metal.toml``, ``base_layers`` in ``[frozen]``),
       targets and generated except list, and counted as closed only after a
       whole sign-off run of it passed in a development build. Once it had,
       it became ``signoff/mee_eco.toml``, and the all-layer stage keeps
       ``signoff/mee_eco_all_layer.toml`` as the fallback.
     - ``make eco-metal-frozen-check`` (fails on the all-layer stage's
       registers), ``make eco-metal-checks``, and the development sign-off
       run of ``mee_eco_metal`` in record "Release 1.1: the metal-only bypass
       closed in the base"
   * - Y3
     - medium
     - Free-running spare flops back at the clusters' own sites rebuild the
       recorded tree failure (53 pins over 60 ps, skew 64.7 ps), registers
       near the clusters are mostly gated, and moving CLK between leaves
       fails the frozen clock tree.
     - Each cluster's flop stands beside the nearest register on a
       free-running leaf within the cluster's reach, or the placement report
       names a free-running spare flop for the cluster; the integration notes
       count the gated ones by gate.
     - ``reports/spare_flops.txt`` of the top's placement; floorplan and scan
       check items ``spares:flops_on_clock``, ``spares:flops_on_chains`` and
       ``spares:flops_on_leaves``; the clock reports and flat timing of the
       re-laid base (``make backend-checks``); sign-off's ``clocks`` check
   * - Y4
     - medium
     - Slice sign-off, ECO sign-off and ECO release run chain to about five
       hours, which leaves no room when started half an hour into a session,
       and plain ``make`` stopped the first 1.1 build after the slice.
     - The chain is sized from the 1.1 logs, the levels run by their own
       commands with pinned thread counts, and release runs that do not fit
       are finished later on the same build and commit.
     - record "Release 1.1: the metal-only bypass closed in the base"
       (each part's time and the thread counts)
   * - Y5
     - medium
     - A re-laid base renames the gates of the all-layer except list and can
       push that stage past 300 cells, bench cuts change the runs behind
       power, drop, throughput and mutant figures (27 caught against a bar of
       26), and timing CI beside a release run measures the contention.
     - The except list is regenerated from a build at the release's thread
       counts and the 300-cell goal re-closed; each bench cut keeps every run
       and its output, and sign-off's figures are compared after it; CI is
       timed apart from the release run.
     - ``make eco-frozen-check``; sign-off's ``goals`` item
       ``eco_cells_added_or_moved``; the bench runs' outputs compared line by
       line before and after the cut, and the sign-off figures in record
       "Release 1.1: the metal-only bypass closed in the base"
   * - P1
     - high
     - The Makefile never started three top-level sign-off runs, since each
       release run waited for its record run. The memory stop came with two
       top-level record runs, the slice's release run and the project's
       checks side by side, so a cap of two top-level runs changes nothing.
     - The Makefile orders the runs of one call: the top's and the ECO's
       record runs wait for the slice's record and release runs and the
       project's checks, and both release runs wait for both record runs.
       Each run leaves its peak resident memory in ``build/memory/``.
     - ``make -n -j 4 release`` and the release 1.2 build, whose record
       gives each run's peak memory (record "Release 1.2: SRAM clock gating")
   * - P2
     - medium
     - A stuck-at-1 mutant on an enable that only saves power changes no
       output, and the top's proof that would set it aside times out. Each
       one drawn survives against margins of one (27 of 30) and two (16 of
       20), and the testbench is locked.
     - Each SRAM's clock gate takes the macro's own chip-enable net, so no
       expression is added to the draw. No other RTL lever was taken.
     - sign-off's ``mutants`` check at both levels in the release 1.2 build
       (record "Release 1.2: SRAM clock gating")
   * - P3
     - medium
     - Moving the AR shape check behind the skid register puts it on
       ``ar_good``, which runs through ``lookup_valid`` to the tensor table's
       chip enable, now a clock gate's enable checked at the gate's clock
       pin. The ID decode would lengthen ``ar_id_busy``, already the longest
       check, and in release 1.0 three extra loads on one skid output cost
       57 ps.
     - The ID decode stays ahead of the register. The shape check was not
       moved in release 1.2, because the top's setup margin rose without it
       (release 1.1 +18.5 ps, release 1.2 in the record). The routed top of
       the release build gives the tensor table's gate enables +183.1 ps at
       SS in the layout constraints, on the path from ``slot_loaded``
       through ``ar_good``, so the room that such a move would need is
       recorded for a later release.
     - the top's routed timing and sign-off's ``slack`` check in record
       "Release 1.2: SRAM clock gating"
   * - P4
     - low
     - The instance table needs a release 1.1 build, and none may be at
       hand. A clean build of e895475 stopped without the metal-only stage's
       make rule, which came in 3a04d21.
     - The clean release 1.1 build of e895475, finished with 3a04d21, was
       still at hand, and its sign-off runs' ``power/instances.tsv`` gave
       the table (``scripts/power_table.py``). The README names e4b0579 as
       release 1.1's rebuild commit.
     - the power table in record "Release 1.2: SRAM clock gating"
   * - P5
     - low
     - The leakage column is almost all SRAM leakage. Standard-cell leakage
       is about 0.07 mW a slice, so a Vt lever only spends margin.
     - Vt is dropped from the levers.
     - the power table by instance kind in record "Release 1.2: SRAM clock
       gating"

For B1, the workload run passes at 4.28 cycles a line with the top RTL that
the specification describes. The earlier top RTL, without the dispatch limit,
measured 5.31 against the bound of 5.0 (record "Slice fixes from the
top-level testbench"). That miss stays among the pending sign-off items until
a whole sign-off run confirms the new figure. The ordering run still accepts the old
version in the two cycles after the last B, as the plan's stale window did,
which the built design does not use.
