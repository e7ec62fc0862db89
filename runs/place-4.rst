place-4: placed timing on the split lane paths
==============================================

place-4 ran synthesis through detailed placement on the RTL of commit
3edbd2f, in which the lane's power accumulate and its record index subtract
take two cycles each. It took 641 s through ``make ci-flow`` with the old tie
grouping and 390 s from floorplan onwards with the new one.

Timing
------

Setup now meets at placement, which the timing plan asks to within 0.36 ns:

.. code-block:: text

   wns max 0.000
   tns max 0.000
   worst slack min -0.661
   u_correlator.g_lane[3]      0.037   0  ...u_lane.post_parity -> ...u_peak.pending_sum[167]
   u_frame_input               0.061   0  ...held_index[21] -> ...frames_committed[15]
   u_channelizer.u_fft         0.127   0  ...t[1] -> ...a_write_data[7]

The two lane paths of place-3 are gone from the list. Hold still misses at the
SRAM inputs only; it is repaired after the clock tree (:doc:`cts-2`).

Tie cells on two macros
-----------------------

The first run of this RTL broke the SRAMs' 0.38 ns slew limit on 23 pins of
four macros:

.. code-block:: text

   u_correlator.g_lane[1]...u_macro/A_DIN[63]    0.38  1.36  -0.98 (VIOLATED)
   u_correlator.g_lane[1]...u_macro/A_BIST_REN   0.38  1.28  -0.90 (VIOLATED)
   u_channelizer.u_fir.u_coefficients...u_macro/A_BIST_ADDR[6]  0.38  0.98  -0.60 (VIOLATED)

Each of these pins is tied, and the tie grouping in ``flow/post_floorplan.tcl``
took eight pins in name order across instance boundaries. One tie low drove
A_BIST_ADDR[0] of lane 2's bank at x 728 um and seven pins of lane 1's bank
between x 1,273 and 1,960 um, about 1.3 mm of wire. Pins of a macro now share
a tie only with pins of the same macro, and the order is numeric, so that
bits 8 to 15 of a bus go together. The slew report is clean after the change.

.. list-table::
   :header-rows: 1

   * -
     - place-3
     - place-4
   * - setup WNS (ns)
     - -1.500
     - 0.000
   * - setup TNS (ns)
     - -23.031
     - 0.000
   * - hold WNS at placement (ns)
     - -0.654
     - -0.661
   * - macro pins over the slew limit
     - 1 (23 after the tree)
     - 0
   * - standard cells
     - 57,279
     - 57,555
   * - cell area (um2)
     - 1,033,531
     - 1,043,795

The ties split this way add 276 cells. Every floorplan, constraint, macro and
supply check passes as in place-3.
