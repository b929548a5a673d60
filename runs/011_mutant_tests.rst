======================================
011 Tests for the four mutant survivors
======================================

After run 005 four mutants survived the twelve testbench runs. Two of them had effects that the ports can see, so each got a test. Sign-off's function checks on the new testbench (``signoff run signoff/sla.toml --only bench,coverage,mutants``, signoff 1.6d, 2026-12-25) catch both:

::

   PASS  mutants      2 of 2 items passed, 220 s
   mutants all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  bench        16 of 16 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 279 s

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run 010
     - this run
   * - 90
     - entry 15 loads its targets on every clock except its allocation
     - survived
     - caught by ``+test=review_cases``
   * - 99
     - ``reg_rdata`` loads the core side's read data on every clock except the finish of an access
     - survived
     - caught by ``+test=unlock_drain`` (and by every run that resets the block)
   * - 12
     - bank 0 never sees entry 39 released
     - survived
     - survived
   * - 18
     - one macro of bank 1 is read during its writes
     - survived
     - survived

Mutant 90. A wrong target set in an entry lets a later update of the same line merge into an entry queued for other cores. Merges are optional, so no earlier run checked that a merge was refused. The new case in ``review_cases`` holds every core's update port, queues fourteen updates ahead so that entry 15 takes an update from core 0 for cores 1 and 2, and makes entry 15 the last one queued for core 0 as well (from an earlier round), with every way of the line's set shared by cores 0 to 2. Writes from another master to the line then target cores 0 to 2. They must not merge, and under the mutant they do: core 1 gets a line whose bytes do not match its queued writes, and the run fails. Without the mutant the run passes.

Mutant 99. The specification said only that ``reg_rdata`` is valid while ``reg_ack`` is high. The design holds it from the rise of ``reg_ack`` until the next access completes, and clears it on either reset. The interface now says so, and the testbench fails any change of ``reg_rdata`` outside the clock in which ``reg_ack`` rises, other than a clear to zero after a reset. Under the mutant ``reg_rdata`` takes the core side's read-data register, which has no reset, right after reset, and takes each new value before ``reg_ack`` rises. That failure ("reg_rdata changed between accesses") is the new check seen to fail.

Mutant 12 cannot be caught by a test. Allocation takes the lowest free entry, and a decision is retried unless three entries are free, with at most one other allocation in flight. At least one entry is therefore free after every allocation, and it lies above the allocated one, so entry 39 is never allocated and its release is never seen. The entry's cells serve no function under ``MERGE_ENTRIES`` = 40. This is a weakness of the design. Removing the entry would change the RTL and the layout, so it is listed as open.

Mutant 18 changes only a macro's read enable during a write. The row that the write cycle reads out is replaced by the next read before any stage uses it. Sign-off sets such mutants aside when its analysis finishes, which it does not on this design, so 18 stays a survivor.

Run time of the twelve runs on the RTL stayed well under the 40 s budget (``review_cases`` 1.3 s of simulation on the mutant netlist). Gate-level simulation of the new testbench runs in the release run (012).
