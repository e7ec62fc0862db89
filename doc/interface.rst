porthole-rx interface
=====================

This is what the neighbours see at the ports of ``porthole_rx`` and in its ring
registers. The behaviour behind it is in :doc:`specification`.

Ports
-----

All ports are on the north edge, in this order from west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the boundary
     - Function
   * - ``adc_data``
     - in
     - 24
     - clk_adc
     - valid 25 ns after clk_adc rises at the pin
     - I in 23:12, Q in 11:0, 12-bit signed each
   * - ``adc_valid``
     - in
     - 1
     - clk_adc
     - as ``adc_data``
     - the sample on ``adc_data`` is valid
   * - ``clk_adc``
     - in
     - 1
     -
     -
     - ADC forwarded clock, 16 MHz
   * - ``rst_adc_n``
     - in
     - 1
     - async
     -
     - clk_adc domain reset
   * - ``clk_dsp``
     - in
     - 1
     -
     -
     - processing clock, 140 MHz
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     -
     - clk_dsp domain reset
   * - ``idle_req``
     - in
     - 1
     - clk_dsp
     - 3.2 ns from the clock edge
     - request to finish the complete frames
   * - ``idle_ack``
     - out
     - 1
     - clk_dsp
     - 3.2 ns before the clock edge
     - clk_dsp may be stopped
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - 10 ns
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - 10 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - 10 ns
     - chain outputs
   * - ``clk_sys``
     - in
     - 1
     -
     -
     - controller fabric clock, 50 MHz
   * - ``rst_sys_n``
     - in
     - 1
     - async
     -
     - clk_sys domain reset
   * - ``evt_tdata``
     - out
     - 64
     - clk_sys
     - valid 10 ns after the edge
     - event record
   * - ``evt_tvalid``
     - out
     - 1
     - clk_sys
     - 10 ns
     - AXI4-Stream valid
   * - ``evt_tready``
     - in
     - 1
     - clk_sys
     - valid 9 ns after the edge
     - AXI4-Stream ready
   * - ``clk_ring``
     - in
     - 1
     -
     -
     - register ring clock, 10 MHz, runs only while loading
   * - ``rst_ring_n``
     - in
     - 1
     - async
     -
     - clk_ring domain reset
   * - ``ring_din``
     - in
     - 1
     - clk_ring
     - 40 ns
     - serial data into the segment
   * - ``ring_update``
     - in
     - 1
     - clk_ring
     - 40 ns
     - copy the segment in and the status out
   * - ``ring_dout``
     - out
     - 1
     - clk_ring
     - 40 ns
     - serial data out of the segment

Every input is sampled on the rising edge of its clock and every output changes
on the rising edge of its clock.

Scan chains
-----------

There are eight chains. Each stays inside one clock domain: chains 0 to 4 on
clk_dsp, chain 5 on clk_adc, chain 6 on clk_sys, chain 7 on clk_ring. In shift
mode ``test_mode`` and ``scan_en`` are high and all four clocks run at 25 MHz.

ADC samples
-----------

A sample is taken on each rising edge of clk_adc with ``adc_valid`` high. The
block never pushes back. Samples that arrive while capture is in reset, or
before the next multiple of 32 after a reset, a clk_adc stop or an idle
handshake, are counted by the index but not processed.

Event records
-------------

Records leave on an AXI4-Stream master without ``tlast`` or ``tkeep``.
``evt_tvalid`` stays high with ``evt_tdata`` unchanged until ``evt_tready`` is
seen high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - channel
     - 0 to 31
   * - 58
     - drop
     - since the previous record was written, a record was dropped at a
       full or clearing event FIFO or a partial frame was dropped (see the
       specification's drop flag section); it marks a time, and records
       after it can carry earlier indexes
   * - 57:24
     - index
     - frame index of the peak's frame, which is the channel sample index
   * - 23:0
     - metric
     - ``S`` of the peak (21 bits, the sum of two 20-bit partial sums),
       zero-extended, so bits 23:21 are always 0

The order of records between channels is free. Records of one channel leave in
the order of their peaks.

Ring segment
------------

The segment is 152 bits. On each rising edge of clk_ring with ``ring_update``
low the segment shifts one place toward bit 0: bit 151 takes ``ring_din`` and
``ring_dout`` shows bit 0. The controller therefore sends bit 0 first. On the
edge with ``ring_update`` high the segment does not shift.

Fields written by the controller:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``read_only``
     - 1: the update only captures the status
   * - 1
     - ``cmd_valid``
     - the update carries a memory write command
   * - 2
     - ``cmd_target``
     - 0: coefficient memory, 1: derotator state memory
   * - 10:3
     - ``cmd_address``
     - word address (0 to 255 for coefficients, 0 to 63 for state)
   * - 74:11
     - ``cmd_data``
     - word; a coefficient uses bits 15:0
   * - 98:75
     - ``threshold``
     - event threshold on ``S``
   * - 114:99
     - ``unique_word``
     - chip ``i`` is bit ``i``, 1 for +1
   * - 146:115
     - ``channel_enable``
     - bit ``k`` enables events of channel ``k``
   * - 150:147
     - ``dc_shift``
     - DC filter shift ``k``, 0 turns DC removal off
   * - 151
     - reserved
     - write 0

Status captured into the segment on an update:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``dsp_pending``
     - the dsp side has not applied the latest update
   * - 1
     - ``adc_pending``
     - the adc side has not taken the latest ``dc_shift``
   * - 2
     - ``overrun``
     - an update arrived while ``dsp_pending`` was 1; cleared by this capture
   * - 10:3
     - ``update_count``
     - updates since ``rst_ring_n``, modulo 256, counting this one
   * - 18:11
     - ``applied_count``
     - the last update that the dsp side applied
   * - 34:19
     - ``event_drops``
     - records dropped at a full event FIFO since ``rst_dsp_n``, saturating
   * - 43:35
     - ``frame_cycles``
     - most cycles that any stage spent on one frame since ``rst_dsp_n``
   * - 44
     - ``adc_stopped``
     - the clk_adc stop detector reports a stop
   * - 60:45
     - ``frames_committed``
     - committed frames since ``rst_dsp_n``, modulo 2^16
   * - 76:61
     - ``frames_dropped``
     - partial frames dropped since ``rst_dsp_n``, modulo 2^16
   * - 80:77
     - ``revision``
     - metal revision of the layout: 1 from release 1.3, 0 in releases 1.0
       to 1.2
   * - 151:81
     - zero
     -

The status fields from clk_dsp are copied into the ring domain continuously
while both clocks run, so a capture shows values at most a few clk_ring cycles
old. ``update_count`` and ``dsp_pending`` at a capture already count the
update that captures them when it is not ``read_only``.

Loading sequence
~~~~~~~~~~~~~~~~

1. Shift in 152 bits, bit 0 first, and raise ``ring_update`` for one edge.
2. To wait for the acknowledge, send a ``read_only`` update and shift the
   status out. Repeat until ``dsp_pending`` is 0.
3. Only then send the next update that carries a memory write command.

A ``read_only`` update leaves the holding registers, the update count and the
pending flags as they are, so a status poll never overwrites a command that is
still waiting for clk_dsp.

Changes in release 1.3
----------------------

Two changes are visible at the ports, both made in metal on release 1.2's
layout:

- The drop flag (record bit 58) is also set on the first record written after
  a partial frame was dropped, not only after a dropped record.
- Ring status bits 80:77 are ``revision`` and read 1. Releases 1.0 to 1.2
  read zero there, so software can tell the revisions apart by one capture.

Ports, pin order, timing budgets and every other field are unchanged. Every
load must still shift all 152 bits. A controller that shifted fewer, relying
on the zero field of the last capture to fill ``read_only`` and the command
fields, now finds ``revision`` there (77 shifts put bit 77 into
``read_only``, so the update would only capture the status).
