==================
012 Release 1.0
==================

Release 1.0 is commit 868ac8f on the layout that run 010 built from a fresh clone of commit 30b647e. Between the two commits only the testbench (run 011), documents and records changed. In that clean checkout, brought to 868ac8f, one command ran the release on 2026-12-25 from 03:30 to 04:02 UTC:

::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=release

Make found every stage up to date by the content of its inputs. It streamed the GDS again from the same DEF and wrote the views again, then ran the own checks beside ``signoff run signoff/sla.toml --release --out build/signoff/release`` (signoff 1.6d). The verdict lines:

::

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        16 of 16 items passed, 297 s
   PASS  gatesim      24 of 24 items passed, 570 s
   PASS  mutants      2 of 2 items passed, 641 s
   PASS  lvs          10 of 10 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1434 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sla: 31 passed; not applicable: frozen, levels, faults

The report has ``release: true`` and no check left out, and signoff/pending is empty. The record check compared all 16 figures with runs/signoff.csv and found each equal to run 010. The own checks ended with ``own checks: exit 0``, and each bad-input run failed as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (record)
     - release
   * - setup / hold slack (ns)
     - +0.012 / +0.079
     - +0.012 / +0.079
   * - power (mW), worst drop
     - 250.9, 0.12%
     - 250.9, 0.12%
   * - DRC markers
     - 0, main and extra rules
     - 0, main rules
   * - LVS
     - clean
     - clean
   * - mutants, all / control
     - 93.3% / 90.0%
     - 93.3% / 100%
   * - coverage, lines / branches
     - 99.7% / 99.3%
     - 99.7% / 99.3%

A first release run, on commit f275a90 in the same build with the earlier testbench (02:46 to 03:09 UTC, ``signoff run signoff/sla.toml --release``), also gave SIGNOFF PASS with 31 checks. The cases of run 011 came after it, so this run replaces it.

Not checked at the release: the kit's extra DRC rules (left out by the command above 10,000 cells; 0 markers in run 010 on the GDS of the same DEF), metal density (fill is left to the chip), and the SRAMs' insides (black boxes in DRC and LVS).
