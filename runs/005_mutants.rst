=============================
005 Bench, coverage, mutants
=============================

In the sign-off command's own build, with random power-up values, every bench run first failed ("lock done with no command outstanding"). Verilator took the loop index of a delayed assignment when it landed, so the bench drove lock commands of the wrong core. The bench now names every element. Then (build/signoff/func2) bench and coverage passed and mutants failed: 22 of 30 and 13 of 20 control.

New directed cases in the existing runs (single errors at all 72 bits of each word, every write size at every offset, ERR_INJECT over every bit, way and bank, double errors on a matching way in both banks, reserved opcodes in both banks, a slot table of eight slots, contention for the read port) raised that to 28 of 30 and 18 of 20 (build/signoff/mut_h2), with all runs at 17.5 s.

Remaining survivors: 12 (entry 39 is never allocated, because a decision needs three free entries), 18 (the SRAM read enable during writes, whose output the next read replaces), 90 (a merge that the specification allows but does not require) and 99 (read data loaded on a clock that the acknowledge synchronizer hides).
