=====================
013 Release 1.1 (ECO)
=====================

Release 1.0 never allocated merge-buffer entry 39: a decision went ahead only with two entries free beyond its own, and allocation takes the lowest free entry (mutant 12 of run 011). Release 1.1 fixes that by a functional ECO on release 1.0's routed database. All runs below are of 2026-12-25 in the main checkout, whose build holds release 1.0's database from run 010.

Change and patch
================

``eco/rtl.patch`` replaces ``free_count < 3`` in both tag pipelines with ``free_count < 1 + write_pending``, where ``write_pending`` is the merge buffer's ``new_valid``: the entry write of the other bank's decision in the same clock. Synthesis of the patched RTL (release 1.0's script) gave 105,510 cells, and its netlist was proved equal to the patched RTL (``make equivalence DESIGN_JSON=eco/design.json SYNTH_DIR=build/eco/synth``, EQUIVALENT in about a minute).

The check of release 1.0's final netlist against the patched RTL ended NOT-EQUIVALENT, with 1,395 failing points (SRAM data pins and the a4 registers of both banks) and eight suspect cells: four ``free_count`` registers and the three gates and buffer of release 1.0's comparison. ``eco/patch_logic.py`` read 17 of those points and the suspects, and found one net to rectify:

::

   endpoints: 51442, differing: 17 (equivalence report)
   points to rectify: old ['_21745_'], ...
   rectify _21745_ (support [free_count 0 to 5]) with NOT _29751_ (support [dec_msg_valid, dec_victim_valid of
     both banks, dec_valid of bank 1, free_count 0 to 5]), agreeing on 5070 of 5120 patterns
   endpoints that differ after the patch, by simulation: 0 []
   cells added: 6, cells removed: 3

The added cells are the new comparison's cone from the new netlist (``sg13g2_and3_2``, ``sg13g2_nand3_1``, ``sg13g2_a21oi_2``), an inverter for a register output that release 1.0 uses in the other polarity, an inverter on ``new_valid`` and one for the output polarity. The removed cells are release 1.0's comparison (``_37235_``, ``_37236_``, ``_37237_``).

A first patch took the ``new_valid`` input from a net that matched it on every random pattern but was wider: it was ``new_valid`` and no merge hit, whose merge compare random patterns never hit. Its equivalence check ended INCONCLUSIVE after 753 s and named that gate, and placed timing showed a -1.35 ns path through the merge compare. The script now takes a net that depends on few registers only from a net of the same support. The patch that followed was proved equal to the patched RTL (EQUIVALENT, about 3 minutes, with release 1.0's synthesis stages as hints).

Layout
======

``eco/layout.tcl`` on release 1.0's ``6_final.odb`` (8 threads, under two minutes):

::

   eco: 3 cells removed, 6 cells added, 13 nets touched
   eco: placed eco_g0 sg13g2_and3_2 at 2669.76 1035.72
   ...
   [INFO DRT-0199]   Number of violations = 4.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Placed timing through the new cells was +0.73 ns at slow (setup) and +0.66 ns at fast (hold), so no repair was run. The flow's final report and GDS merge of the ``eco`` variant took 24 s. The final netlist was proved equal to the patched RTL (``make eco-equivalence``, EQUIVALENT). Against release 1.0's final DEF, 12 existing nets have new wires: the 8 that the patch touches and 4 beside them. No start cell moved.

Sign-off
========

``make signoff-whole-eco SIGNOFF_FLAGS=--record SIGNOFF_RUN=record`` ran ``signoff run signoff/sla_eco.toml --record`` (signoff 1.6d) from 09:58 to 12:00 UTC on the ECO layout and build/eco/views. The verdict lines:

::

   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  bench        16 of 16 items passed, 439 s
   PASS  slack        42 of 42 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 784 s
           note: survivor 18 (all): ... u_sram.write stuck at 0 in '!write', in the logic of ... u_sram.read_data
   PASS  frozen       7 of 7 items passed, 964 s
           note: placement: frozen.except allows 3 changes
   PASS  lvs          10 of 10 items passed, 1894 s
   PASS  drc          3 of 3 items passed, 7242 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sla_eco: 31 passed; not applicable: levels, faults, record

DRC ran with the kit's extra rules (0 markers); density was not checked, and the SRAMs are black boxes in DRC and LVS. Mutant 12 (``entry_release[39]`` stuck at 0) is now caught, by the retry_order run; mutant 18 is the only survivor. The run wrote the ``sla_eco`` rows of runs/signoff.csv.

The release followed in the same build: ``make signoff-whole-eco SIGNOFF_FLAGS=--release SIGNOFF_RUN=release`` (``signoff run signoff/sla_eco.toml --release``, 12:01 to 12:29 UTC):

::

   PASS  frozen       7 of 7 items passed, 642 s
   PASS  lvs          10 of 10 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1733 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sla_eco: 32 passed; not applicable: levels, faults

The report has ``release: true`` and no check left out, and the record check held every figure equal to the rows of the record run.

An earlier start of the same command stopped at once on the ``rebuilt`` check, because the configuration named ``build/eco/views/1.1`` as the built views; it was fixed to ``build/eco/views`` and started again. A sign-off of the function checks alone had earlier failed the design check with 14 testbench runs (at most 12 are allowed), so the two new cases were folded into the retry_order and review_cases runs.


Own checks on the ECO layout
============================

``make own-checks-log-eco`` (08:49 to 09:30) ended ``own checks on the ECO layout: exit 0``. Audit 0 off-list in the final and hand-off netlists and GDS; flow check 0 setup and 0 hold violations, 0 router markers, 0 unrouted nets in func and shift; floorplan and chain check all met on the final DEF; scan shift PASS (two seeds and the four-state run); four-state reset run PASS on RTL and netlist; TopMetal2 PASS; clock-tree slew 125.9 / 81.6 / 56.2 ps worst at slow / typical / fast over 45,090 pins; timing models within 10.0 / 4.0 / 2.3 ps of the block; LEF pins agree. Each bad-input run failed as it must.

Release 1.0 rebuilt
===================

The tool rules changed (``tools/pnr.mk`` is an input of the first layout stage), so make ran release 1.0's flow again. Its DEF and netlist were byte-equal to run 010's, and its GDS differed only in the dates of its BGNLIB and BGNSTR records (203 records). ``make views-1.0`` wrote views equal to the committed ones.

CI
==

``.ci/run`` on a clean clone of commit d3adbac with an empty HOME passed in 33 min 2 s, while the record run was using the machine, and on commit bf8fa69 in 26 min 55 s beside the release run. The release 1.0 and ECO DEFs and netlists of both clones were byte-equal to those of the main build.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 012)
     - release 1.1
   * - setup / hold slack (ns)
     - +0.012 / +0.079
     - +0.012 / +0.079
   * - power (mW), worst drop
     - 250.9, 0.12%
     - 250.9, 0.12% (1.45 mV)
   * - DRC markers, LVS
     - 0 (main rules; extra rules 0 in run 010), clean
     - 0 with extra rules, clean
   * - clock latency / skew / port skew (ns)
     - 3.190 / 0.536 / 0.248
     - 3.190 / 0.536 / 0.248
   * - mutants, all / control
     - 93.3% / 100%
     - 96.7% / 100%
   * - coverage, lines / branches
     - 99.7% / 99.3%
     - 99.7% / 99.3%
   * - burst without retry
     - 38 spaced out, 39 back to back (derived)
     - 40 (measured)
   * - logic cells (synthesized)
     - 88,830
     - 88,696 (patched RTL); the layout keeps release 1.0's cells with 6 added and 3 removed
   * - cells added / removed / moved / resized, nets rerouted
     - 
     - 6 / 3 / 0 / 0, 20
   * - slow model, minimum clk period (ns)
     - 7.390
     - 7.590

Not checked: metal density (fill is left to the chip) and the SRAMs' insides. The ECO's whole sign-off ran in this build, not from a clean checkout as one ``make signoff``; a clean clone rebuilt both layouts byte for byte in CI.
