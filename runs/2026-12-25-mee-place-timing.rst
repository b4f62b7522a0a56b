Top placement timing at SS
==========================

The first placement of the top (``make place-top``, functional constraints, slow corner,
wires estimated from placement, no timing repair) missed the clock by 230 ps, with a TNS of
-6.24 ns over 209 endpoints. We changed the top's RTL until the same placement stage met the
clock, and widened the top's own scan chains from 16 to 24 in the same round. The slices were
taken by the views of the placed slice that the first run used, so every figure here rests on an
abstract and on typical-only SRAM views and is an estimate.

Failing paths before
--------------------

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ps)
     - path
   * - ``u_tensor_table.write_data``
     - 6
     - -229.7
     - integrity read data, update logic at the MAC table, back to the table write register
   * - ``u_slice3/xf_data``, ``xf_side``, ``xf_block``, ``xf_tag``, ``xf_valid``
     - 139
     - -97.0
     - ``ks_ready`` of the slice, beat decision, 128-bit data select, back into the slice
   * - ``u_slice0`` and ``u_slice2`` beat inputs
     - 138
     - -19.0
     - as above
   * - ``u_key_expand.rk_data``
     - 91
     - -50.1
     - round key, S-box, word chain, round key
   * - ``u_read_path.beat_count``
     - 20
     - -16.0
     - ``ks_ready`` through the beat decision to every tag's beat counter

The worst path spent 425 ps in buffers before it reached any logic::

   0.00    ^ u_tensor_table.int_entry[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   425.55  ^ load_slew10929/Y (BUFx2_ASAP7_75t_R)
   1166.74 v u_tensor_table.write_data[64]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   -229.70   slack (VIOLATED)

Changes
-------

Integrity update. The update is now registered beside the MAC table and queued into the table
write register from that register one cycle later, so each leg of the 450 um trip has a cycle of
its own. The MAC write moves to the same cycle as the tensor-table write. The write response is
pushed in the queue cycle, so B leaves one cycle later than before but still only once its
update stands in the table write register, and the stale window after B is unchanged. A result
read two cycles after the one ahead finds that update in stage 3, and one read three cycles
after finds it queued; both are forwarded from the update register, which still holds the update
when the data returns. A pass open now queues one cycle before an integrity update read at the
same time, so the lookup port of a bank is closed in the cycle after an integrity read of that
bank, and a pass open also waits for an update of its tensor in the update register. The fold
and its compare with the reference are formed as the MAC entry is registered, one compare per
source with the select last, and results that are not folded are kept with a zero value.

Beat gating. Every beat decision is made from registers, and ``xf_ready`` is the only slice
output used in its own cycle, taken in the last gate before each slice's ``xf_valid``. The data
select follows the registered read claim. The read path takes ``ks_ready`` and ``hash_busy``
through one register, the write path selects its head line's ready bit a cycle ahead for the
head and for the entry that replaces it, and the beat-count select has its own copy of the
decoded tag. A line's first beat may go one cycle later after its keystream is ready.

Key expansion. Each round key takes two cycles. The S-box is split by a register after the norm
inverse (``mee_key_sbox``), its input comes from a copy of the rotated last word, and the install
starts the expansion from a register. The expansion takes 21 cycles instead of 11, and the
install one cycle more for the registered start.

Result arbitration. The integrity unit's result register selects its data by the registered
grant, since a slice holds ``res_valid`` until ``res_ready``.

Scan. The top has 24 chains of its own (0 to 22 on ``core_clk``, 23 on ``key_clk``), and the
scan ports are 152 bits wide.

Iterations
----------

Each run synthesized the top again and placed it from the floorplan. Small changes moved the
synthesized sizes and the placement, so several runs exposed a new path.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - what it showed
   * - before
     - -229.7
     - -6238.9
     - see above
   * - update register, S-box outputs registered, per-slice beat offers
     - -81.0
     - -814.1
     - the S-box alone missed by 81 ps with small cells
   * - S-box input copy
     - -141.7
     - -1830.9
     - update logic still went west and back for the poison bit
   * - S-box split in two stages, fold in stage 2, registered slice status
     - -89.0
     - -91.5
     - the bank select stood in front of the 64-bit compare
   * - compare per source
     - -155.9
     - -2715.1
     - write head ready bit selected by the head's tag, then the queue pop
   * - write head ready registers
     - -27.3
     - -115.0
     - beat-count select to ``xf_block``, result select behind ``res_valid``
   * - head block number registered at the head load
     - -120.6
     - -221.4
     - the controller port (380 ps budget) feeding that select
   * - own decode for the count select, result selected by grant
     - 0.0
     - 0.0
     - worst slack +21.3 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - 3_place WNS, SS (ps)
     - -229.7
     - 0.0 (worst slack +21.3)
   * - 3_place TNS, SS (ps)
     - -6238.9
     - 0.0
   * - endpoints with negative slack
     - 209
     - 0
   * - endpoints below 60 ps of slack
     - over 400
     - 3
   * - cells, SLVT share
     - 30,608, 7.3%
     - 30,101, 4.5%
   * - cell area, utilization
     - 4608.4 um2, 63.0%
     - 4699.2 um2, 63.1%
   * - synthesis: cells, registers, area
     - 21,278, 6,184, 7432.5
     - 20,940, 6,556, 7526.3
   * - synthesis layout estimate
     - clock missed by 3 ps
     - met with 4 ps to spare
   * - top scan chains
     - 15 of 403 flops and the key chain
     - 23 of 278 to 279 flops and 135 on ``key_clk``
   * - floorplan and scan check, placed
     - 58 passed, chain length failed
     - 59 passed

The three closest endpoints after the change::

   u_integrity.queued_entry[63]$_DFF_P_/D   929.90  908.65   21.25 (MET)
   u_slice3/bq_valid (mee_slice)            874.36  850.81   23.55 (MET)
   u_slice3/xf_valid (mee_slice)            840.08  785.50   54.58 (MET)

Synthesis's own checks before repair still list the key expansion's round-key registers at
-43.8 ps (-34.0 ps before), because it leaves fan-out buffering to layout. They meet by +56.7 ps
once placed.

Checks run
----------

- The smoke bench passes in Verilator and in the four-state simulator. It now compares the
  two-stage S-box with the lanes' S-box for all 256 inputs, checks round keys 1 and 10 of the key
  in FIPS-197 appendix A.1, and checks each integrity update's tensor and MAC entries against a
  shadow of both tables. Its write responses are held until the pass's lines are stored, so that
  reads of one tensor come two cycles apart (3 times) and three cycles apart (2 times). Removing
  either forwarding term or changing one round constant or one S-box entry makes it fail.
- The top-level testbench gives the same outcome in all twelve runs as before the change. The
  latency run reports 28 cycles from request to keystream (27 before, bound 29) and 6 from
  controller beat to plaintext. The workload fails its 5.0 bound before and after. Over 16 seeds
  its steady-state figure averages 6.05 cycles a line (5.75 before, both ranging from about 4.7
  to 6.7), and 4.92 with pass opens (5.09 before). The malformed run stops on a testbench fault,
  and the run of both resets on a simulator timing error, both also before the change.
- The synthesized netlist was proved equivalent to the RTL, and the RTL lint is clean.

Not checked
-----------

- The placement after the change ran with the flow's top chain count set to 24 and the key
  chain at bit 23 of the scan constraints, changed in a working copy only.
- Hold, the fast corner and the shift mode were not timed, and the top was not taken through
  the clock tree or routing.
- In Verilator with random register values at start, assertions of the top and the slice fire
  in the first cycle, before the reset synchronizers are cleared, with and without this change.
  The smoke bench therefore runs Verilator from zero.
