Stop-restart results
====================

The testbench's stop_restart run stops and restarts each of the four clocks
16 times at a random phase while the block processes a burst stream and
records flow, checks every record against the bench's reference model, and
checks after each clk_ring stop that data shifted through the ring segment
comes out unchanged.

The runs:

- RTL: sign-off's bench check, stimulus seed 1.
- Synthesized and routed netlist: sign-off's gatesim check, stimulus seed 1,
  from four start states of the flops and macros (all ones, and three
  random ones).
- Routed netlist: ``make check-seeds``, stimulus seeds 2 and 3, each from a
  random start state drawn from the same seed.

How the stops are spread
------------------------

Every channel carries two bursts 96 frames apart. The first ones raise a
record in each frame from 128 to 159, and the second ones are on the air
while the clocks stop, which begins at frame 124. One loop stops clk_adc and
clk_dsp in turn. Eight clk_adc stops are short and fall inside a frame, five
are long at a frame start, and the last three are long and inside a frame,
so each of them drops the partial frame and restarts the history. Every
clk_dsp stop goes through the idle handshake just after a frame was
committed. The first restart flushes a pending peak in most channels, so
records are still waiting in the last stops. clk_sys is stopped for up to
3 us when a record is on the port, mostly with ``evt_tready`` held low, and
clk_ring for up to 3 us every 3 to 10 us while random words shift through
the segment.

For each clock the bench counts the stops that found work in flight: a
frame still in the pipeline, a pending peak or a waiting record for clk_dsp,
a frame being assembled for clk_adc, a record on the port or raised and not
yet received for clk_sys, and a word partly shifted for clk_ring. The exact
criteria are in the testbench document (porthole-rx testbench, section
Stop-restart run). The run fails when fewer than 8 of the 16 stops of any
clock had work in flight, and when the 64 stops take more than 50,000
clk_dsp cycles from the first stop to the last restart.

Errors are charged to the clock whose stop began last before the bench
found them, and ring contents errors to clk_ring. Errors found before the
first stop or after the last restart, which include records that the final
check finds missing, are counted as outside the stops. A record counts as
lost, duplicated or corrupted when it does not arrive exactly once and
equal to the model's.

Results
-------

The figures are to be refilled from the release database. The stimulus
changed after route-6, so no run of the present bench has been recorded
here yet.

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
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
   * - synthesized
     - 1
     - ones, random 1, 2, 3
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
   * - routed
     - 1
     - ones, random 1, 2, 3
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
   * - routed
     - 2
     - random 2
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
   * - routed
     - 3
     - random 3
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled

Per clock, for each run above:

.. list-table::
   :header-rows: 1

   * - Clock
     - Stops
     - Stops with work in flight
     - Errors
     - Ring contents
   * - clk_dsp
     - to be refilled
     - to be refilled
     - to be refilled
     - not applicable
   * - clk_adc
     - to be refilled
     - to be refilled
     - to be refilled
     - not applicable
   * - clk_sys
     - to be refilled
     - to be refilled
     - to be refilled
     - not applicable
   * - clk_ring
     - to be refilled
     - to be refilled
     - to be refilled
     - to be refilled
   * - outside the stops
     - not applicable
     - not applicable
     - to be refilled
     - not applicable

Earlier stimulus, route-6
-------------------------

The route-6 database (``make signoff`` on a clean clone of commit 36fea10,
RTL of 6fb0c81, see route-6: make signoff from a clean checkout) ran the
earlier stimulus. It raised 7 or
8 records in 197 frames, most of them before the stops, checked neither the
work in flight nor the 50,000-cycle window, and counted errors for the whole
run only. Every run below gave 0 errors.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Stimulus seed
     - Start state
     - Stops within (clk_dsp cycles)
     - Frames committed
     - Frames dropped
     - Records
   * - RTL
     - 1
     - reset only
     - 27,455
     - 197
     - 3
     - 7 of 7
   * - synthesized
     - 1
     - ones, random 1, 2, 3
     - 28,742, 27,455, 27,455, 28,742
     - 197
     - 3
     - 7 of 7
   * - routed
     - 1
     - ones, random 1, 2, 3
     - 28,742, 27,455, 27,455, 28,742
     - 197
     - 3
     - 7 of 7
   * - routed
     - 2
     - random 2
     - 27,349
     - 197
     - 3
     - 8 of 8
   * - routed
     - 3
     - random 3
     - 27,154
     - 197
     - 3
     - 8 of 8

Not covered
-----------

The seed runs of ``make check-seeds`` simulate the routed netlist without
cell delays, so a stop that lands inside a real cell delay is not modelled
there. The per-clock errors name the stop that came last before an error
was found, not the one that caused it.
