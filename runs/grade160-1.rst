Grade160 1: the first run at 6.25 ns
=====================================

The 160 MHz grade's first run (variant ``grade160``, commit 1aa780a plus
the files named below), built from synthesis at 6.25 ns with release 1.3's
RTL, outline and pins. It was stopped in the repair at global route, once
the cause of its one failing class was read; run 2 (runs/grade160-2.rst)
carries the fix.

What changed from release 1.3's flow
------------------------------------

From runs/speed-1.rst:

* Synthesis with ABC's delay target at 6.25 ns; the SDC's clk_dsp period
  and crossing bounds (6.1 ns) from ``PRX_DSP_PERIOD_NS``.
* Edges held to 0.6 ns in the flow from placement repair on
  (``flow/grade_resize.tcl``, ``flow/post_cts.tcl``).
* Chained rebuffers removed at global route and setup repaired again
  (``flow/post_global_route.tcl``).

What it gave
------------

* Synthesis: 1,894,680 um2 (release 1.3's 1,892,969 um2 at 7.143 ns).
* Placement repair: 755 buffers and 429 resized cells for the edge limit,
  against 60 buffers in release 1.3's run.
* After the tree, setup repair (0.5 ns margin, placement parasitics) left
  one class: the idle handshake, ``idle_req`` to ``idle_ack``'s register,
  0.28 ns short of 0 (-0.779 ns against the margin) after 1,520 repair
  passes. Every other endpoint was within the margin (782 endpoints,
  -0.8 ns of TNS against the margin).
* Global route: no overflow (Metal2 43.6%, Metal3 48.7%, Metal4 7.5%,
  Metal5 12.4%); the repair at global route started at -0.710 ns against
  the margin (``u_channelizer.u_fft.b_write_data[12]``) and stood at -0.495
  ns on ``idle_ack`` when the run was stopped.

The idle handshake, read
------------------------

On the placed design with ideal clocks::

  idle_req (in)                      3.337
  input27/X (sg13g2_buf_1)           3.629
  _113244_/Y (sg13g2_nand4_1)        4.032
  _113254_/Y (sg13g2_nor4_1)         4.414
  _113270_/Y (sg13g2_nand4_1)        4.675
  wire21742..wire21739 (4 x buf_2)   5.454
  _113272_/Y (sg13g2_nor4_2)         5.863
  wire21714, wire21713, place15979   6.703
  idle_ack register D                6.725   required 5.666 (setup 0.384)
  slack -1.059

``idle_ack`` is ``idle_req`` ANDed with six registered conditions from every
unit. Synthesis does not see that ``idle_req`` arrives 3.2 ns after the
clock, so it placed it at the far end of a four-level AND tree, and global
placement spread the tree between the units: 0.9 ns of wire buffers on the
late input. Sizing and buffering cannot shorten that wire. Fix (run 2): after
global placement, every cell between ``idle_req`` and ``idle_ack``'s
register, and the register, moves under the pins
(``flow/grade_idle_place.tcl``), so that the long wires fall on the
conditions, which leave registers with the whole period to spare. A
placement region for these cells was tried first and stopped global
placement (GPL-0304: the placer diverged on a 60 x 40 um region of six
cells).

Also found
----------

* The SRAM clocks: ``flow/grade_sram_clock.tcl`` was tried on this run's
  tree in a scratch session: the SRAMs' clocks arrived 0.90 to 1.07 ns
  before the latest clk_dsp register (2.377 ns, slow corner, placement
  parasitics), and 55 buf_2 in front of their clock buffers brought them to
  0.36 to 0.44 ns. Run 2 has it in the flow.
* A changed hook file makes ORFS run its stage again: the run's own make
  re-ran global placement after a hook was added mid-run. Hook files are
  not edited while a run is going.
