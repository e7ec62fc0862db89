signoff-1: the first whole sign-off run
=======================================

We ran ``signoff run signoff/porthole_rx.toml -j 6`` on the routed database
of route-2 (commit ede9095). It took about 58 minutes, most of it in the kit's
DRC. The verdict was SIGNOFF FAIL: 23 checks passed, and rtl, structure,
crossings, slack, clocks, electrical and record failed. Each miss stands in
signoff/pending with its figure.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   FAIL  structure    5 of 6 items passed, 36 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 376 s
   FAIL  crossings    1 of 2 items passed, 379 s
   PASS  lvs          13 of 13 items passed, 808 s
   PASS  placement    3 of 3 items passed, 822 s
   PASS  antenna      1 of 1 items passed, 912 s
   PASS  routing      6 of 6 items passed, 1007 s
   PASS  coverage     3 of 3 items passed, 1046 s
   PASS  parasitics   3 of 3 items passed, 1099 s
   FAIL  electrical   13 of 19 items passed, 1099 s
   FAIL  slack        37 of 39 items passed, 1100 s
   PASS  corners      12 of 12 items passed, 1100 s
   PASS  grid         7 of 7 items passed, 1323 s
   PASS  bench        18 of 18 items passed, 1376 s
   PASS  constrained  19 of 19 items passed, 1707 s
   FAIL  clocks       26 of 28 items passed, 1708 s
   PASS  sdc          25 of 25 items passed, 1708 s
   PASS  exceptions   3 of 3 items passed, 1708 s
   PASS  power        6 of 6 items passed, 2188 s
   PASS  macros       19 of 19 items passed, 2476 s
   PASS  ir           2 of 2 items passed, 2562 s
   PASS  gatesim      24 of 24 items passed, 2570 s
   FAIL  rtl          5 of 6 items passed, 2964 s
   PASS  mutants      2 of 2 items passed, 3000 s
   PASS  drc          3 of 3 items passed, 3458 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

The power over the workload's sample stream was 94.7 mW, and static IR drop
passed fed over the TopMetal1 pin shapes. gatesim ran all twelve bench runs,
the stop-restart run among them, on the synthesized and the routed netlists
from four starts each, with no error.

The misses and their next steps:

- structure: evt_tdata[23:21] are constant, because S has 21 bits. They go
  under [[allow]] with that reason.
- crossings: no [[crossing]] entry is written yet. The run's drafts list
  the schemes, which must be checked against the specification one by one.
- electrical and clocks: two long nets after routing and two clock pins
  behind one clock gate need resizing or a buffer, as an ECO on the routed
  database.
- slack: one endpoint is 3 ps short of hold at the fast corner in both modes.
- rtl: 62 registers differ over random runs, all behind 20 RTL registers that
  synthesis removed or merged. equiv with the synthesized netlist passed, so
  the pairing has to be read in rtl/points.txt before anything is changed.
- record: runs/signoff.csv is written only by a run with --record, which this
  one was not.
