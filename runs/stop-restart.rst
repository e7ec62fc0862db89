Stop-restart results
====================

These are the stop-restart results of the hand-off, from route-6: the
database of ``make signoff`` on a clean clone of commit 36fea10 (RTL of
6fb0c81), which sign-off passed (runs/route-6.rst). The testbench's
stop_restart run stops and restarts each of the four clocks 16 times at a
random phase while the block processes a burst stream, checks every record
against the bench's reference model, and checks after each clk_ring stop
that data shifted through the ring segment comes out unchanged.

The runs:

- RTL: sign-off's bench check, stimulus seed 1.
- Synthesized and routed netlist: sign-off's gatesim check, stimulus seed 1,
  from four start states of the flops and macros (all ones, and three
  random ones).
- Routed netlist: ``make check-seeds``, stimulus seeds 2 and 3, each from a
  random start state drawn from the same seed.

How the stops are spread
------------------------

The run forks three loops once the stream has passed frame 6. clk_sys and
clk_ring each wait 4 to 18 us, stop for up to 4 us (clk_sys) or 3 us
(clk_ring), and restart, 16 times. The third loop alternates a clk_adc stop
(short and undetected, long at a frame boundary, or long inside a frame,
which drops the partial frame) with a clk_dsp stop through the idle
handshake, 16 times each, with 50 to 400 clk_dsp cycles between them. The
loop limits keep the clk_sys and clk_ring loops within 16 x 22 us = 352 us
(49,280 clk_dsp cycles at 140 MHz), and the run prints how many clk_dsp
cycles the 64 stops took. The bench prints that count but does not fail on
it; the figures below are the counts of each run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Stimulus seed
     - Start state
     - Stops within (clk_dsp cycles)
     - Frames committed
     - Frames dropped
     - Records
     - Errors
   * - RTL
     - 1
     - reset only
     - 27,455
     - 197
     - 3
     - 7 of 7
     - 0
   * - synthesized
     - 1
     - ones, random 1, 2, 3
     - 28,742, 27,455, 27,455, 28,742
     - 197
     - 3
     - 7 of 7
     - 0
   * - routed
     - 1
     - ones, random 1, 2, 3
     - 28,742, 27,455, 27,455, 28,742
     - 197
     - 3
     - 7 of 7
     - 0
   * - routed
     - 2
     - random 2
     - 27,349
     - 197
     - 3
     - 8 of 8
     - 0
   * - routed
     - 3
     - random 3
     - 27,154
     - 197
     - 3
     - 8 of 8
     - 0

Per clock, every run above gives the same figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Stops
     - Errors
     - Partial frames dropped
     - Records lost, duplicated or corrupted
     - Ring contents
   * - clk_dsp
     - 16
     - 0
     - 0
     - 0
     - not applicable
   * - clk_adc
     - 16
     - 0
     - 3 (the long stops inside a frame)
     - 0
     - not applicable
   * - clk_sys
     - 16
     - 0
     - 0
     - 0 (``event_drops 0``)
     - not applicable
   * - clk_ring
     - 16
     - 0
     - 0
     - 0
     - intact after every stop

The bench counts errors for the whole run, not per clock, so a zero total
gives zero for each clock. A record counts as lost, duplicated or corrupted
when it does not arrive exactly once and equal to the model's, and the
ring contents check counts an error for any changed bit. The lines from
the routed netlist, start state all ones:

.. code-block:: text

   stops within 28742 clk_dsp cycles
   798453.9 ns stop_restart: committed 197 dropped 3 event_drops 0 frame_cycles 263 adc_stopped 0
   stop_restart: stops clk_dsp 16 clk_adc 16 clk_sys 16 clk_ring 16
   stop_restart: 7 records, 0 errors
   stop_restart: 7 records received, 7 raised by the model, 109859 clk_dsp cycles, 68 ring statuses
   BENCH PASS

Not covered: the seed runs of ``make check-seeds`` simulate the routed
netlist without cell delays, so a stop that lands inside a real cell delay
is not modelled there, and the bench does not fail by itself when the stops
take more than 50,000 clk_dsp cycles.
