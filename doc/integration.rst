Integration notes
=================

``porthole_rx`` is one flat block with nine SRAM macros and four unrelated
clocks. It sits with its north edge against the ADC interface and the RV32
controller. These notes are for the chip team that places it, and they give
what the hand-off views cannot show: how to start the block, how to stop its
clocks, how to program it, and what the supply, power and timing figures
assume. The behaviour itself is in :doc:`specification` and the ports in
:doc:`interface`.

Unless another run is named, the figures come from release 1.3: ``make
signoff`` on a clean clone of commit a15e362, whose sign-off run of the
metal ECO's database passed. Its layout is route-8, release 1.2's, with the
hold ECO (14 delay cells at the SRAM inputs) and release 1.3's metal ECO
(two spare cells rewired, no cell added or moved), so every figure that the
metal ECO does not touch is release 1.2's. ``make views`` builds the views
from the metal ECO's database, the one signed off. Its LEF abstract is
release 1.2's, byte for byte, so a chip floorplan built on release 1.2's
abstract needs no change. The netlist, SPEF, Liberty and SDC are new.

Speed grades
------------

From release 1.5 one layout serves both speed grades of the same RTL,
which read the same ``revision`` (1) in ring status bits 80:77. Parts are
sorted by speed: the 160 MHz grade runs clk_dsp at 6.25 ns, the 140 MHz
grade at 7.143 ns. The layout is built and closed at 6.25 ns (variant
``dual`` and its post-route ECO ``dual_eco``, runs/onelayout-1.rst to
onelayout-3.rst) and signed off unchanged at both periods, each with its
own configuration and power goal (``signoff/porthole_rx_dual_160.toml``,
``porthole_rx_dual_140.toml``).

.. list-table::
   :header-rows: 1

   * - View
     - 160 MHz grade
     - 140 MHz grade
   * - GDS, LEF abstract, netlist, SPEF
     - ``porthole_rx.gds``, ``.lef``, ``.v``, ``_slow.spef`` and the other
       corners
     - the same files
   * - SDC, function and shift mode
     - ``porthole_rx_func_160.sdc``, ``porthole_rx_shift_160.sdc``
     - ``porthole_rx_func_140.sdc``, ``porthole_rx_shift_140.sdc``
   * - Liberty, each corner
     - ``porthole_rx_slow_160.lib`` and so on, timed at 6.25 ns
     - ``porthole_rx_slow_140.lib`` and so on, timed at 7.143 ns

Only the constraints and the timing models differ between the grades. The
SDCs differ in clk_dsp's period and in the bounds on crossings and on the
reset ports, which follow it (6.1 ns at 160 MHz, 7.0 ns at 140 MHz); each
SDC's first line names its period. The constraints in the repository take
the period from ``PRX_DSP_PERIOD_NS`` (7.143 ns when it is unset). The
outline (2,298.24 x 1,436.40 um), the 122 pins, their order on the north
edge and the supply pins on TopMetal1 are release 1.3's, so the layout
fits the slot of a chip floorplan built for release 1.3 or 1.4.

Releases 1.3 (140 MHz, ``make signoff-1.3``) and 1.4 (160 MHz, ``make
signoff-1.4``) are layouts of their own and stay buildable; their views
come from ``make views-1.3`` and ``make views-1.4``.

The one layout is signed off at both periods (runs/release-1.5.rst, run
4); its floorplan check misses utilization (54.9% placed in release 1.3's
outline). Its figures that a chip team uses:

* workload power at the typical corner 81.13 mW at 160 MHz (clock trees
  19.20, flip-flops 32.87, macros 20.43, other logic 8.63 mW) and 79.85 mW
  at 140 MHz;
* static IR drop 0.103% (1.24 mV) at 160 MHz;
* setup slack +0.256 ns at 160 MHz and +1.149 ns at 140 MHz at the slow
  corner, hold +0.035 ns at the fast corner;
* clk_dsp's insertion 2.385 ns and skew 0.543 ns with the SRAM clock pins
  counted, at the slow corner.

Hand-off views
--------------

``make views`` writes every view from the one layout's final database into
the ``views`` folder of that variant's results (``dual_eco``), the SDC and
Liberty once for each grade under the grade's suffix.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``porthole_rx.gds``
     - the layout, macros merged
   * - ``porthole_rx.lef``
     - abstract: Metal1 to TopMetal1 are blocked over the core, and the pins
       are the signal ports on Metal4 and the supply straps on TopMetal1
   * - ``porthole_rx.v``
     - netlist with the antenna diodes, without fill and decap cells
   * - ``porthole_rx_slow.spef``, ``_typ``, ``_fast``
     - one extraction with the kit's nominal rules, capacitance scaled by
       1.12, 1.0 and 0.88
   * - ``porthole_rx_slow_160.lib``, ``_typ_160``, ``_fast_160``, and
       the same with ``_140``
     - timing models in function mode for each grade, each made in a
       session of its own
   * - ``porthole_rx_func_160.sdc``, ``porthole_rx_shift_160.sdc``, and the
       same with ``_140``
     - the block's constraints for each mode and grade, standalone (see
       Delivered SDC)
   * - ``porthole_rx_pins.csv``
     - every signal port with its direction, side, layer and position, from
       west to east

The timing models cover function mode only. Scan shift is timed on the
netlist with the shift SDC.

Masks of release 1.3
--------------------

Release 1.3 changes metal and vias only. ``make check-masks`` compares its
GDS with release 1.2's by an XOR on every layer. The masks to be cut again
are these nine, and every other layer, from the wells and diffusion up to
the contacts, and TopVia1 and TopMetal1 above, is unchanged:

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Area changed (um2)
   * - Metal1 (8/0)
     - 0.034
   * - Via1 (19/0)
     - 0.266
   * - Metal2 (10/0)
     - 69.962
   * - Via2 (29/0)
     - 2.326
   * - Metal3 (30/0)
     - 108.837
   * - Via3 (49/0)
     - 0.650
   * - Metal4 (50/0)
     - 97.215
   * - Via4 (66/0)
     - 0.361
   * - Metal5 (67/0)
     - 181.250

Pins
----

All 122 signal ports are on Metal4 on the north edge, in the order of the
interface's Ports table from west to east, and every bus runs from its top
bit. ``flow/pin_order.tcl`` writes the pin order file from the final
database, and ``scripts/check_pin_order.py`` checks it against the Ports
table: every port present once, on the north edge, at one height, in the
table's order. ``make views`` fails when the check fails, and ``make
check-pin-order-faults`` shows the check failing on planted files (two ports
swapped, two bus bits swapped, a port on the east side, a port missing, an
unreadable line, no file, no Ports table). The first lines of the file for
route-6:

.. code-block:: text

   order,port,direction,side,layer,x_um,y_um
   1,adc_data[23],input,north,Metal4,109.920,1435.900
   2,adc_data[22],input,north,Metal4,120.000,1435.900
   3,adc_data[21],input,north,Metal4,130.080,1435.900

The pin groups and their pitches are in :doc:`floorplan`, section Pins.

Power-up
--------

The block's control registers have no defined value until their reset, and
the two memory sweeps that clear the coefficient and derotator state memories
are started by a dsp reset. Every reset must therefore be asserted after power
is up, before the block is used:

1. Keep ``test_mode`` and ``scan_en`` low.
2. Start clk_dsp, clk_adc, clk_sys and clk_ring.
3. Drive all four reset ports low and hold each one for at least its minimum
   length (table below) with its clock running.
4. Release the resets, in any order.
5. Wait for the sweeps, 256 clk_dsp cycles for the coefficients and 64 for
   the derotator state. A ring command that arrives earlier waits for them.
6. Load the settings, the coefficients and the derotator programs over the
   ring (see Programming).

This is the sequence that the testbench uses in every run, and that the
gate-level runs of route-6's sign-off used from all-ones and three random start
states: the clocks start first, each reset falls about 400 ns later, and the
four resets are released in a random order within 50 ns. A reset port that
is held low from power-on, with no falling edge after the clocks start, has
not been simulated. In simulation the reset flip-flops act on a falling edge
of the synchronized reset, and from an all-zero start state there is none
unless the reset port falls after the clocks run, so a chip-level simulation
must give the block that edge.

.. list-table:: Reset lengths (the specification, section Clocks, resets and modes)
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the function clock
   * - ``rst_dsp_n``
     - 4 clk_dsp cycles
     - 28.6 ns at 140 MHz
   * - ``rst_adc_n``
     - 2 clk_adc cycles
     - 125 ns at 16 MHz
   * - ``rst_sys_n``
     - 2 clk_sys cycles
     - 40 ns at 50 MHz
   * - ``rst_ring_n``
     - 2 clk_ring cycles
     - 200 ns at 10 MHz

Each reset asserts asynchronously and is released through a two-flop
synchronizer of its own domain. A dsp reset also empties the input and event
FIFOs through their clear handshakes, which need the other side's clock. If
clk_sys is stopped during a dsp reset, the event FIFO stays blocked until
clk_sys runs again, and records raised meanwhile are dropped and counted in
``event_drops``. After any later dsp reset both memories are zero again and
must be reloaded.

Clocks and clock stops
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Stop
     - What the block does
   * - clk_dsp
     - 140 MHz
     - only after the idle handshake
     - keeps every state, pending peaks included, and accepts samples again
       from the next index that is a multiple of 32
   * - clk_adc
     - 16 MHz
     - at any edge
     - reports a stop within 32 clk_dsp cycles (``adc_stopped``), drops the
       partial frame and keeps the sample index. After the restart the input
       FIFO's clear takes about 9 clk_adc cycles, and capture writes again
       from the next multiple of 32
   * - clk_sys
     - 50 MHz
     - at any edge
     - holds ``evt_tvalid`` and ``evt_tdata``, and events wait in the event
       FIFO (see Event stream)
   * - clk_ring
     - 10 MHz
     - at any edge, and it runs only while loading
     - keeps the holding registers, so the settings stay in force

The clock controller stops clk_dsp with the idle handshake. It raises
``idle_req`` and waits for ``idle_ack``, which rises once ``idle_req`` has
been high for at least 32 cycles, the partial frame has been dropped and
every committed frame's records are in the event FIFO. It may stop clk_dsp
only while ``idle_ack`` is high, and must restart clk_dsp before it lowers
``idle_req``. ``idle_ack`` falls one cycle after ``idle_req``.

The testbench's stop_restart run stops each of the four clocks 16 times at
random phases while records arrive from every channel, and at least 8 of
each clock's stops must find work in flight. On the RTL, and on the
synthesized netlist and the routed netlist of release 1.1 from four start
states each, and on the routed netlist with two more stimulus seeds, every
record matched the reference model with no error (the run record
Stop-restart results).

Event stream
------------

Records leave on an AXI4-Stream master without ``tlast`` or ``tkeep``, and
``evt_tvalid`` stays high with the same record until ``evt_tready`` is seen.
While clk_sys is stopped or ``evt_tready`` is low, records wait in the
16-entry event FIFO and the output register, 17 in all. A channel reports at
most one event per 64 frames of 2 us, so the 32 channels raise at most one
event per 4 us, and 16 entries hold 64 us of events at that rate.

The longest clk_sys stop (or ``evt_tready`` low time) that the chip may
impose is therefore 64 us if no record may be lost at the highest event
rate. A longer stop loses nothing while fewer than 16 events are raised
during it. A record that finds the FIFO full is dropped and counted in
``event_drops``. In the stop_restart run the event FIFO dropped no record.

From release 1.3 the drop flag (bit 58) marks the first record written after
any loss, a dropped record or a dropped partial frame. It marks a time, not an
index: the records flushed by the restart after a clk_adc stop carry indexes
from before the gap, the first of them flagged. Software that sees the flag
reads the ring status. A change of ``event_drops`` means records were lost,
and a change of ``frames_dropped`` means that a stretch of input (a clk_adc
stop, an index gap or an idle handshake inside a frame) gave no records. The
counters are cumulative and may already include a later loss. With the ADC
running, almost every idle handshake drops a partial frame, so the first
record of a pass is usually flagged. Release 1.2 and earlier flag dropped
records only, so software that must run on both reads ``revision`` first
(below).

Programming
-----------

The controller programs the block over the ring: a 152-bit segment on
clk_ring, shifted in bit 0 first, and applied by one clk_ring edge with
``ring_update`` high. Each update takes 153 clk_ring edges, 15.3 us at
10 MHz. The fields are in :doc:`interface`, section Ring segment.

1. Shift in the settings and, if needed, one memory write command
   (``cmd_valid``, ``cmd_target``, ``cmd_address``, ``cmd_data``), then
   raise ``ring_update`` for one edge.
2. Poll: send an update with ``read_only`` set and shift the status out.
   Repeat until ``dsp_pending`` reads 0. A ``read_only`` update changes no
   setting and never overwrites a command that is still waiting.
3. Only then send the next update with a memory write command. An update
   that arrives while ``dsp_pending`` is 1 sets ``overrun``.

A ring reset (``rst_ring_n``) clears the settings, and the dsp and adc sides
take the cleared settings without a further ring edge. A flag beside the
update count marks the reset, so this holds also after a multiple of 256
updates, when the count comes back to the value that both sides last
applied. ``dsp_pending`` does not show that copy, so the controller sends the
settings again after a ring reset before it relies on them.

Status bits 80:77 hold ``revision``, the layout's metal revision. It reads 1
from release 1.3 and 0 in releases 1.0 to 1.2, and any status capture, a
``read_only`` poll included, shows it. Every load shifts all 152 bits. A
shorter load that relied on the zero status field to clear ``read_only``
would now make the update a status capture only.

After a dsp reset the controller loads the coefficients (256 words) and the
derotator programs (``{rate, doppler}`` at state addresses 32 to 63). The
sweeps leave both memories at zero, so only non-zero words need a command.
The workload run of route-6's sign-off loads its words this way with clk_ring at
10 MHz, and its sample stream started at 4,259 us. The frame index in a
record wraps after 2^34 frames (9.5 hours), and the controller extends it.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are high and all four clocks run
at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so the reset ports
drive the flip-flops directly, and ``scan_en`` also opens every clock gate.
Each chain stays inside one clock domain. The lengths below are from the
project's scan shift check on route-6.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Shift time at 25 MHz
   * - 0
     - clk_dsp
     - 1,720
     - 68.8 us
   * - 1 to 4
     - clk_dsp
     - 1,721 each
     - 68.8 us
   * - 5
     - clk_adc
     - 799
     - 32.0 us
   * - 6
     - clk_sys
     - 93
     - 3.7 us
   * - 7
     - clk_ring
     - 407
     - 16.3 us

Only the shift is constrained and checked (shift SDC and the project's scan
shift check). Capture cycles have no SDC of their own, and no test patterns
are delivered.

Supply and IR drop
------------------

The supply pins are the block's TopMetal1 straps, VDD and VSS, 2.2 um wide
at a pitch of 75.6 um, running north to south over the whole core. They
connect to the Metal1 rails of the cell rows and, through Metal5 straps, to
the macros' supply pins. The block has no shape on TopMetal2, so the chip's
TopMetal2 straps may cross it anywhere, and the block is fed where they
cross its TopMetal1 straps.

The static IR-drop check of route-8 passed against 3% per rail at the
workload's power, with 0.07% (0.89 mV). It fed each net over all of its TopMetal1 pin shapes as
ideal supplies, which means that every strap is held at the supply over its
whole length. The chip's TopMetal2 crossings are not modelled. The 3% result
holds for a chip grid that crosses every TopMetal1 strap often enough that
the drop along the strap between crossings is small, and the drop from the
chip's own grid comes on top. The run with feed points at the chip's actual
crossings (the ``[power]`` section of the sign-off configuration can name
them) has not been made. Since the drop rests on the power figure below, it is an estimate too.

Port budgets
------------

Every input is driven by a sg13g2_buf_2 and every output loaded by 10 fF in
both modes. The budgets count from the mean arrival of the port's clock at
the block's registers. The one exception is the ADC inputs in function
mode, which count from clk_adc at the pin because the ADC forwards its clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Function mode (max, min)
     - Scan shift (max, min)
   * - ``adc_data``, ``adc_valid``
     - clk_adc
     - inputs 25.0, 0.0 ns, at the pin
     - 10.0, 0.0 ns
   * - ``idle_req``, ``idle_ack``
     - clk_dsp
     - 3.2, 0.0 ns
     - 10.0, 0.0 ns
   * - ``evt_tready``
     - clk_sys
     - input 9.0, 0.0 ns
     - 10.0, 0.0 ns
   * - ``evt_tdata``, ``evt_tvalid``
     - clk_sys
     - outputs 10.0, 0.0 ns
     - 10.0, 0.0 ns
   * - ``ring_din``, ``ring_update``, ``ring_dout``
     - clk_ring
     - 40.0, 0.0 ns
     - 10.0, 0.0 ns
   * - ``scan_in[i]``, ``scan_out[i]``
     - the chain's clock
     - 2.0, 0.0 ns
     - 10.0, 0.0 ns
   * - ``rst_*_n``
     - none
     - at most 7.0 ns to the synchronizers, no hold
     - at most 7.0 ns, no hold
   * - ``test_mode``, ``scan_en``
     - none
     - held low
     - held high

An input budget of 3.2 ns, for example, means that ``idle_req`` is valid
3.2 ns after clk_dsp reaches the block's registers, which is 3.2 ns plus the
mean arrival after clk_dsp rises at the block's pin. An output budget counts
back from the next edge at the registers in the same way. The mean arrivals
of route-8 below convert the budgets to times at the pins. They come from
route-8's sign-off run, the same in both modes.

.. list-table:: Mean clock arrival at the registers, route-8 (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - clk_dsp
     - 2.096
     - 1.310
     - 0.867
   * - clk_adc
     - 1.269
     - 0.787
     - 0.514
   * - clk_sys
     - 0.676
     - 0.414
     - 0.262
   * - clk_ring
     - 1.625
     - 1.005
     - 0.652

Power
-----

The workload power of route-8 is 75.5 mW, in function mode over the sample
stream of the workload run (4,259 to 4,904 us), with extracted parasitics and
the SDC's drivers and loads. Glitches are not counted. It is taken at the
typical corner alone, and the macros' part rests on the SRAM's typical
Liberty, so the figure is an estimate. Of it, the clock trees take 16.2 mW,
the flip-flops 31.2 mW, the macros 21.8 mW and the other logic 6.3 mW;
leakage is 0.02 mW. Release 1.1 took 93.7 mW, 34.3 of it in clock trees of
buf_16 throughout. A flip-flop takes 3.1 uW whenever its clock runs, so
the units' own clock gates (the event FIFO, configuration copies and the
ring's holding registers are stopped nearly always) matter more than how
often registers load. The spare cells take 0.26 mW.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The kit characterises the SRAM's fast corner at -55 C, not at -40 C as the
cells, and it has no SRAM model at -40 C. Every fast-corner figure therefore
times the macros on a colder die than the cells. This matters most for hold
at the SRAM inputs. Route-6 had 0.012 ns there, and the hold ECO of release
1.1 gave every SRAM input at least 0.060 ns in both modes (0.0618 ns worst
in the ECO's own timing, eco-1; 0.0600 ns in route-8), which leaves room for the macros' own
figures to move with the 15 C between the two corners.

Delivered SDC
-------------

The block's constraints (the files for func and shift mode) state each port
budget against the mean clock arrival through procedures of the sign-off
tool, which a chip team does not have. ``flow/views.tcl`` reads each mode's
constraints in a session with the final layout and the views' SPEF at the
slow and fast corners, where those procedures pick the register clock pin
nearest the mean arrival at every corner. ``write_sdc`` then writes every
constraint as plain SDC. A port delay becomes a number with a
``-reference_pin`` on that register's clock pin, for example:

.. code-block:: tcl

   set_input_delay 3.2000 -clock [get_clocks {clk_dsp}] -max -add_delay -reference_pin [get_pins {u_correlator.u_crossbar.g_bank[1].u_staging.entries[53]$_DFFE_PP_/CLK}] [get_ports {idle_req}]

The file is put in place only if it names none of the procedures that the
constraints defined and sources no file. Then ``make views`` reads it back
into a fresh session with only the delivered netlist, Liberty and SPEF,
and requires the same clocks, the same ``check_setup`` result, the same
worst slack from or to every data port at the slow and fast corners, and the
same file when the session writes its constraints again. On a copy of the
route-6 database both modes passed (479 lines of timing each, none
different), and so did both modes of route-8's views. The read-back was seen to fail on a function SDC that still
called the procedures and on one with a single port budget changed.

The reference pins name registers of the delivered netlist, so the SDC
serves the block's netlist as delivered. With the block instanced in a chip
netlist, the pin names take the instance path. Against the timing models,
which have no inner pins, use the budgets above and the mean arrivals
instead.
