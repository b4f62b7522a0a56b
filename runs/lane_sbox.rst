Round lane timing and the S-box structure
=========================================

We synthesized and timed one AES round lane at the slow corner with each of two S-box structures
before the slice was written, to choose the S-box and to budget the threshold-voltage mix.
The lane is ``mee_aes_round`` with a 128-bit state register, the load mux that takes the
prewhitened block in the first round, a 128-bit round-key register and the two control registers
(load and final round). The prewhitened block enters at 300 ps after the clock, which stands for the
round-key macro's output and the prewhitening XOR.

Setup
-----

- ASAP7 SS NLDM libraries with LVT, RVT and SLVT cells offered together, and the x1p and xp
  sizes excluded.
- Clock 1000 ps, setup uncertainty 30 ps, late derate 5% (early 5%). The round therefore has about
  920 ps before setup.
- Registers keep their polarity through synthesis.
- Each netlist was timed three times: as synthesized without wires, placed at 50% utilization with
  wires estimated from the placement (the ASAP7 platform's layer resistance and capacitance), and
  after design-rule and setup repair on that placement.

The script is ``tools/lane_timing.sh SBOX.sv [OUTDIR]``. The setting ``LEAK_PRICE`` raises the cost
of leakier cells during synthesis.

The two structures
------------------

- Table: a 256-way ``case`` of FIPS-197 Figure 7.
- Composite field: basis change to GF((2^4)^2) with GF(2^4) = GF(2)[z]/(z^4 + z + 1) and
  y^2 + y + (z^3 + z), inversion there with a 16-entry GF(2^4) inverse, then the inverse basis change
  merged with the affine matrix. This is the version kept in ``rtl/common/mee_sbox.sv``. The table
  version is not kept and can be rebuilt from the standard's table to repeat the run.

Both structures were compared against the S-box definition (multiplicative inverse and affine map)
for all 256 inputs in simulation before synthesis.

Results
-------

.. list-table::
   :header-rows: 1

   * - S-box
     - cells
     - area (um2)
     - slack, no wires (ps)
     - slack, placed (ps)
     - slack, repaired (ps)
     - SLVT share, synthesized
     - SLVT share, repaired
   * - table
     - 6,344 (6,363 repaired)
     - 658.5 (662.0)
     - +99.9
     - -51.1
     - +51.6
     - 1.4%
     - 1.6%
   * - composite field
     - 4,075 (4,096)
     - 495.0 (508.9)
     - +61.0
     - -23.9
     - +41.7
     - 36.2%
     - 24.0%
   * - composite field, ``LEAK_PRICE=0.15``
     - 4,038 (4,054)
     - 502.1 (510.0)
     - +65.5
     - -69.9
     - +40.5
     - 12.5%
     - 15.9%

Every variant has 258 registers. The placed figures before repair are low because synthesis leaves
fan-out buffering of wide nets to placement. The worst repaired path of the composite S-box runs
from one state bit through the S-box, MixColumns and the load mux to another state bit::

   0.0    0.0 ^ state_q[18]$_DFF_P_/CLK
        918.5   data arrival time
  -9.8  960.2   library setup time
         41.7   slack (MET)

Choice
------

We use the composite-field S-box. Both structures close the round at 1 GHz at SS with about 40 to
50 ps to spare on estimated wires, so timing does not decide. The composite S-box takes 36% fewer
cells and 23% less area a lane. Its SLVT share is 36% as synthesized at the default leakage cost,
over the specification's 35%, but 12.5% with ``LEAK_PRICE=0.15`` for about 1% more area, and both
settings end well below the limit after repair. The slice synthesis should raise the leakage cost the
same way, so the share is met by construction rather than by repair.

Three lanes share one round-key register in the slice, so the lanes take about
3 x 4,100 - 2 x 128 = 12,000 cells with the composite S-box (18,800 with the table). This is about 43%
of the planned 28,000 cells of a slice.

Not checked
-----------

- Wires are estimated from placement only, and the lane was placed alone at 50% utilization,
  not among the slice's macros at 56%. Nothing was routed.
- The clock is ideal, and the 30 ps uncertainty stands in for skew. There is no clock tree.
- Registers are plain flip-flops. Scan flip-flops have a larger setup time and will take a few
  picoseconds of the margin.
- The state register has no hold enable. The slice holds its lanes while the output register is full,
  which adds a mux or a clock gate in front of the state register.
- Hold and the fast corner were not timed.
