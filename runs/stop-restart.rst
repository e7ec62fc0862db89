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

These are the stop-restart results of release 1.1: ``make signoff`` on a
clean clone of commit e5bed51, whose database is route-6 with the hold ECO
(eco-1), and which sign-off passed. The RTL and synthesized runs come from
sign-off's bench and gatesim checks, the routed runs with stimulus seed 1
from its gatesim check, and those with seeds 2 and 3 from ``make
check-seeds``. Every run passed with 0 errors on every clock and 0 outside
the stops, no record was lost, duplicated or corrupted, ``event_drops``
stayed 0, and the ring contents were intact after every clk_ring stop.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Stimulus seed
     - Start state
     - 64 stops within (clk_dsp cycles)
     - Frames committed, dropped
     - Records
     - In flight: clk_dsp, clk_adc, clk_sys, clk_ring (of 16)
   * - RTL
     - 1
     - reset only
     - 24,672
     - 171, 3
     - 49 of 49
     - 16, 11, 15, 16
   * - synthesized
     - 1
     - ones, random 1, 2, 3
     - 24,361, 24,672, 24,672, 24,361
     - 169 or 171, 3
     - 49 of 49
     - 16, 11, 14 or 15, 16
   * - routed
     - 1
     - ones, random 1, 2, 3
     - 24,361, 24,672, 24,672, 24,361
     - 169 or 171, 3
     - 49 of 49
     - 16, 11, 14 or 15, 16
   * - routed
     - 2
     - random 2
     - 24,731
     - 170, 3
     - 51 of 51
     - 16, 11, 13, 16
   * - routed
     - 3
     - random 3
     - 24,771
     - 173, 3
     - 51 of 51
     - 16, 11, 13, 16

The start state moves the clocks' phases against each other by a few
cycles, which is why the gate-level runs with seed 1 differ by start state
in the cycle count and in one clk_sys stop. The three dropped frames are the
long clk_adc stops inside a frame. The lines of the routed netlist with
stimulus seed 2:

.. code-block:: text

   stop_restart: the 64 stops took 24731 clk_dsp cycles
   748991.7 ns stop_restart: committed 170 dropped 3 event_drops 0 frame_cycles 263 adc_stopped 0
   stop_restart: clk_dsp stops 16, with work in flight 16 (frame in the pipeline 16, peak pending 13, record waiting 5), errors 0
   stop_restart: clk_adc stops 16, with work in flight 11 (inside a frame), errors 0
   stop_restart: clk_sys stops 16, with work in flight 13 (record on the port 11, records raised and not received 13), errors 0
   stop_restart: clk_ring stops 16, with work in flight 16 (inside a shift), errors 0
   stop_restart: errors outside the stops 0
   stop_restart: 51 records received, 51 raised by the model, 103236 clk_dsp cycles, 69 ring statuses
   BENCH PASS

Not covered: the gate-level runs simulate the routed netlist without cell
delays, so a stop that lands inside a real cell delay is not modelled. An
error is charged to the clock whose stop came last before the bench found
it, which is not always the stop that caused it, since a peak is reported
63 frames after it occurs.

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

Release 1.2
-----------

``make signoff`` on a clean clone of commit 8edae5f (route-8, the sized
clock trees) passed sign-off's bench and gatesim checks, which include the
stop_restart runs on the RTL, the synthesized netlist and the routed
netlist with stimulus seed 1. ``make check-seeds`` on the routed netlist:

.. list-table::
   :header-rows: 1

   * - Stimulus seed
     - 64 stops within (clk_dsp cycles)
     - Frames committed, dropped
     - Records received and raised
     - Stops with work in flight (dsp, adc, sys, ring)
     - Errors
   * - 2
     - 24,731
     - 170, 3
     - 51, 51
     - 16, 11, 13, 16
     - 0
   * - 3
     - 24,771
     - 173, 3
     - 51, 51
     - 16, 11, 13, 16
     - 0

Release 1.3
-----------

``make signoff`` of release 1.3 (a15e362) passed sign-off's bench and gatesim
checks, with the stop_restart runs on the RTL, the synthesized netlist and
the patched routed netlist, stimulus seed 1. From this release every run
also judges bit 58 of every record by the new drop rule, and counts the
records whose write falls too near a loss to decide (none in these runs).
``make check-seeds`` on the patched routed netlist:

.. list-table::
   :header-rows: 1

   * - Stimulus seed
     - 64 stops within (clk_dsp cycles)
     - Frames committed, dropped
     - Records received and raised
     - Records judged for bit 58, undecided
     - Stops with work in flight (dsp, adc, sys, ring)
     - Errors
   * - 2
     - 24,731
     - 170, 3
     - 51, 51
     - 51, 0
     - 16, 11, 13, 16
     - 0
   * - 3
     - 24,771
     - 173, 3
     - 51, 51
     - 51, 0
     - 16, 11, 13, 16
     - 0

The stimulus is release 1.2's, so the stops and frames are the same. The
three partial frames dropped in each run now flag the first record written
after them.

Not covered
-----------

The seed runs of ``make check-seeds`` simulate the routed netlist without
cell delays, so a stop that lands inside a real cell delay is not modelled
there. The per-clock errors name the stop that came last before an error
was found, not the one that caused it.
