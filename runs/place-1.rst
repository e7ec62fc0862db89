place-1: core size from the synthesized RTL
===========================================

The plan sized the core for 540,000 um2 of cells, about 1,900 x 1,190 um. The
first synthesis of the full RTL gave 835,000 um2 without its buffers, and
9,611 flops, which grow by 14.5 um2 each as scan flops. We sized the core for
52% after placement instead, 2,278.08 x 1,413.72 um, and centred the trunk
channel on the die, which the wider core allows while still leaving 324 um of
crossbar channel east of rows 2 and 3 (the plan asks for about 230).

.. code-block:: text

   [INFO RSZ-0026] Removed 54523 buffers.
   [INFO FLW-0922] 9611 scan flops enabled from scan_en
   pass  utilization   52.9% of 2278.08 x 1413.72 um (cells 1079521 um2, macros 623167 um2)
   pass  trunk channel 60.32 um at x 1119.04, its middle +0.1 um from the die's

.. list-table::
   :header-rows: 1

   * - 
     - Plan
     - place-1
   * - core (um)
     - 1,900 x 1,190
     - 2,278.08 x 1,413.72
   * - cells (um2)
     - 540,000
     - 1,079,521
   * - trunk channel middle from die middle (um)
     - 0
     - +0.1
   * - crossbar channel (um)
     - about 230
     - 324.3

Two hooks were settled on a stand-in top with the real ports before the RTL
arrived, and place-1 is the first run on the RTL with both. The resizer leaves
a net under case analysis alone, so with the mode SDC's ``scan_en = 0`` the
scan enable drove 3,752 scan pins from its port with no buffer. The flow now
removes that case analysis after floorplanning, and the mode SDCs keep it for
sign-off. Buffers that the resizer and the scan stitch add have no supply
connections until the next ``global_connect``, which the placed-design check
showed as open VDD and VSS pins, so detailed placement ends with one.

Setup missed by 0.657 ns in the lanes' peak logic and the derotator's output
queue, 24 endpoints in all.
