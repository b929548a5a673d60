==========================
001 First synthesis (size)
==========================

The first synthesis of the whole RTL ran at 7.8125 ns at slow_1p08V_125C with the approved cells only (``make synth``, 4 threads, 22 s). Registers map straight to approved scan flops, and ties are shared up to fanout 8.

.. list-table::
   :header-rows: 1

   * - MERGE_ENTRIES
     - logic cells
     - all cells with ties
     - registers
     - estimated miss
   * - 32
     - 79,564
     - 94,270
     - 20,113
     - 0.65 ns
   * - 40
     - 88,840
     - 105,679
     - 23,253
     - 0.64 ns

One merge entry came to about 1,020 logic cells plus its share of the read tree, against the 1,700 that the plan estimated. At 40 entries, the top of the legal range, the block reaches 88,840 logic cells. That is the nearest to the planned 110,000, so MERGE_ENTRIES is 40 and the planned size is corrected in the specification. No logic was added to reach a size. Note that the locked limits give the planned size as 220,000 cells, which does not match the requirements' 110,000. The size check passes either way (88,830 counted by sign-off, build/signoff/main1).

The estimated paths pointed at two RTL problems that were fixed before placement:

- The register decode ran from the register-side flops through a 17-bit saturating adder into the counters (30 levels, -1.33 ns). The held request is now copied into local flops and the counter events are registered.
- The 64-bit check byte of the beat leaving a core port was built as a chain. The core port's output registers were moved behind byte-lane clock gates by its own redesign, and the miss fell to 0.64 ns, which the flow's repair then closed.
