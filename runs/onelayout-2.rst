One layout 2: repair at global route without buffering
=========================================================

The first full run of the one layout (variant ``dual``): commit b18f4a4
with the frame counter step's name patterns as corrected in 10740e6 (the
first start stopped at FLW-0976, finding no register), 4 threads, 8 for
routing.
Synthesis is release 1.4's, the area script, so every difference from
release 1.4 comes from three flow changes:

* the repair after global routing sizes, swaps inputs and clones, but
  inserts no buffer (``-skip_buffering``), towards a setup margin of
  0.25 ns instead of 0.5 ns;
* the SRAM clocks may lead the latest clk_dsp sink by 0.55 ns instead of
  0.45 ns;
* after global placement the 16 frame counter registers and the 48 cells of
  their increment move beside the frame_base registers (the first version
  of ``flow/register_cluster.tcl``, which left the placement buffers in).

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Release 1.4
   * - Placement (ideal clocks)
     - -0.510 ns, TNS -6.17 ns
     - -0.469 ns, TNS -6.30 ns
   * - Clock tree (placement parasitics)
     - +0.125 ns, hold +0.043 ns; chains 0
     - -0.006 ns; chains 0
   * - Global route (router's wires)
     - -0.617 ns, TNS -23.3 ns, hold +0.100 ns; chains 0 (29 endpoints in
       the window); no overflow (Metal2 43.7%, Metal3 48.9%, Metal4 7.7%,
       Metal5 12.9%)
     - -0.506 ns, TNS -15.7 ns; chains 1
   * - Route (flow extraction)
     - -0.003 ns; chains 1
     - 0.000 ns; chains 3

The repair at global route read the butterfly at -0.650 ns and could only
bring it to -0.566 ns by sizing (718 cells up, 471 input swaps, no buffer):

.. code-block:: text

   repair_timing -setup_margin 0.25 -hold_margin 0.1 -repair_tns 100 -skip_buffering -verbose
   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove CloneMove
          0* |  0 |   0 | 0 | 0 |   0 | +0.0% | -0.650 | -26.7 | -52.3 | 787 | u_fft.b_write_data[6]
       final |  0 | 718 | 0 | 0 | 471 | +0.2% | -0.566 |  -5.6 | -14.4 | 291 | u_fft.b_write_data[6]

No rebuffer chain is left at any stage: the ten- and twelve-buffer chains
of release 1.4 are gone with the buffering that made them. The one chain on
the routed database is nine ``wire`` buf_4 that ``repair_design`` put on the
select of the derotator's frame tag (``busy`` to ``rot_tag[22]``, +0.213
ns), a net that runs from the derotator's control round a macro row to
registers on its far side.

The worst path at global route shows what limits the block once the chain is
gone: the butterfly's saturating add, ``halve(a_i_wide + t_wide)``, mapped
by ABC's area script as a ripple of o21ai and nand2 pairs through all 18
bits, since the saturation needs the top carry for every output bit.

.. code-block:: text

   u_fft.t[1]/Q                       2.706  (launch clock 2.227 ns)
   _131450_ .. _131545_ (36 gates)    7.042  the ripple, 4.34 ns
   u_fft.a_write_data[5]/D            8.446
   required                           7.829  (capture clock 1.997 ns, setup 0.351)
   slack                             -0.617

Worst endpoint of each class within 0.4 ns on the routed database (flow
extraction, slow corner, ``scripts/endpoint_slack.tcl`` and
``endpoint_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Path
   * - Frame counter
     - 4
     - -0.004
     - ``held_index[3]`` to ``frames_committed[15]``
   * - FFT butterfly
     - 31
     - +0.011
     - ``t[1]`` to ``b_write_data[6]``
   * - SRAM read
     - 428
     - +0.142
     - 256x48 ``A_DOUT[11]`` to ``read_data[11]``
   * - Derotator
     - 31
     - +0.213
     - ``busy`` to ``rot_tag[22]``

Judgement
---------

Stopping the buffering at global route works as intended, and the SRAM
lead gives the reads about 0.1 ns. The run cannot reach the hand-off
margin: the butterfly's adder and the frame counter's increment are
ripples that sizing does not shorten, and moving the counter's cells did
not help, since the buffers that timing-driven placement had put on the
spread chain stayed (the counter read -0.510 ns at placement against
-0.469). The next run changes the synthesis of arithmetic
(``onelayout-3``). The run was not taken through the ECO.

Not kept: a report target called later on this variant synthesized and
placed it again with the next run's netlist before it was stopped, which
overwrote its logs from synthesis to global route and its detailed route
log. The figures above were read before that; the router's violation count
of this run was not. The routed database and its picture
(``routed_onelayout_2.png``) are from the run itself.
