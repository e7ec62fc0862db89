RTL freeze
==========

The RTL is frozen at commit 3edbd2f, the last commit that changed rtl/. Every
run from place-4 on, route-4 included, was built from it. From here an RTL
change needs a reason from a report, a review or a failing test, and the
coverage check runs in CI (``make ci``).

No change to the RTL came out of the first whole sign-off runs. The rtl
check's 62 mismatches (signoff-1) were registers that synthesis replaced by
constants or merged, and are listed under ``[[retimed]]`` in the sign-off
configuration; the three constant metric bits (``evt_tdata[23:21]``) are the
specified width of S in a 24-bit field.

Measured size
-------------

Counted on the databases of route-4 (``flow/`` of this commit, RTL of
3edbd2f). Cell area counts every standard cell except fill and antenna
cells; utilization is cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (3_place)
     - Routed (6_final)
   * - standard cells
     - 57,567
     - 61,898
   * - cell area (um2)
     - 1,043,888
     - 1,184,595
   * - macros
     - 9, 623,167 um2
     - 9, 623,167 um2
   * - core (um2)
     - 3,220,567 (2,278.08 x 1,413.72 um)
     - 3,220,567
   * - utilization
     - 51.8%
     - 56.1%

The die is 2,298.24 x 1,436.40 um (1.600:1), sized so that the placed design
sits at 52%. The tree, the hold and repair buffers and the scan stitching add
140,707 um2 after placement. Held at 52% with the routed cell area, the core
would be 3,476,465 um2, that is about 2,358.5 x 1,474.1 um at 1.6:1. Which of
the two the outline is fixed at is left to the specification's owner; the
floorplan scripts take any outline on the row and site grid.
