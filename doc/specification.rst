porthole-rx specification
=========================

porthole-rx is the burst receiver of a positioning chip. It takes the 16 MS/s
complex stream of the ADC, splits it into 32 channels of 500 kHz, removes each
channel's predicted Doppler, correlates every channel against the 16-chip unique
word that a burst preamble repeats four times, and reports each burst as one
64-bit event record on an AXI4-Stream port. It is one flat block,
``porthole_rx``, on IHP SG13G2 with nine single-port SRAM macros. The ADC
interface and the RV32 controller abut its north edge.

This document is the plan that the RTL, the reference model and the testbench
are written from. Ports and registers are specified in :doc:`interface`, the
floorplan and clocking in :doc:`floorplan`, and the review of the plan in
:doc:`design_review`.

Frame schedule
--------------

A frame is 32 consecutive ADC samples whose first index is a multiple of 32.
At 16 MS/s a frame arrives every 2 us, which is 280 clk_dsp cycles at
140 MHz. Every unit is one pipeline stage that finishes a frame in at most
270 cycles, and frames overlap between the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work per frame
     - Busy cycles per frame
   * - FIR
     - 32 branches of 8 taps, one tap per cycle, started when the frame's
       32nd sample is in the delay line
     - 256 plus at most 14 of fill and drain
   * - FFT
     - 5 radix-2 stages of 16 butterflies, one read and one write per cycle,
       giving way to FIR writes into buffer A
     - 160 plus up to 64 lost cycles plus 5 stage drains, at most 270
   * - Derotator
     - 32 channel samples in channel order, 3 state accesses each
     - 96 plus drain
   * - Correlator lane (4 lanes)
     - 8 channels, 16 bank reads and 2 bank writes each
     - 144 plus drain (51% busy)

The figure ``frame_cycles`` is the most cycles that any stage spent on one
frame since the last dsp reset. The busy monitor measures it in the RTL and the
controller reads it from the ring status. Its goal is at most 270.

Frames and indexes
------------------

Capture numbers every valid ADC sample with a 40-bit sample index, counted from
0 after ``rst_adc_n``. The frame index is ``index[38:5]``, the index of the
frame's first sample divided by 32, modulo 2^34. Both indexes wrap (the sample
index after 19 hours, the frame index after 9.5 hours) and the controller
extends them.

The dsp side commits a frame when it has received the 32 indexes
``32F`` to ``32F+31`` in order, with nothing missing, since its last reset or
drop. A sample out of order ends the frame being assembled: the partial frame
is dropped, and a new frame starts only at a sample whose index is a multiple
of 32. The dsp side also drops the partial frame when the clk_adc stop detector
fires, when ``idle_req`` is seen, and when the input FIFO is cleared.

Each committed frame carries a tag through the pipeline:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``frame_index``
     - 34
     - the frame index ``F``, which becomes the event time stamp
   * - ``history``
     - 7
     - committed frames since the last restart before this one, saturating
       at 64; 0 marks a restart frame
   * - ``slot``
     - 5
     - the count of committed frames since the dsp reset, modulo 32

A restart frame is the first committed frame after a dsp reset, or a frame
whose index is not the previous committed frame's index plus one. Memories are
addressed by ``slot``, never by the frame index, so a dropped frame leaves no
gap in any memory. Data from before a restart is taken as zero (see each unit).

Arithmetic
----------

All values are two's complement. ``x >>> k`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat_N(x)`` clamps to the range of an
N-bit signed value. Every unit below is bit-exact with the reference model.

Capture and DC removal
~~~~~~~~~~~~~~~~~~~~~~

``adc_data[23:12]`` is I and ``adc_data[11:0]`` is Q, each 12-bit signed.
I and Q each have a DC estimate ``acc`` (29-bit signed, reset to 0) and a
shift ``k`` (the ring setting ``dc_shift``, 0 to 15)::

    y   = sat_12(x - (acc >>> 16))
    acc = acc + ((y <<< 16) >>> k)     when k != 0
    acc = 0                            when k == 0

With ``k = 0`` the samples pass unchanged. The sample index counts every valid
input sample, whether or not it is written to the input FIFO.

Polyphase FIR
~~~~~~~~~~~~~

Branch ``b`` (0 to 31) of frame ``f`` takes the input sample with index
``32F+b``, written ``x_b[f]``. The coefficient memory holds ``h[b][t]`` at
address ``{b, t}`` (``t`` is 0 to 7), 16-bit signed::

    acc_b = sum over t = 0..7 of h[b][t] * x_b[f - t]      (I and Q apart)
    y_b   = sat_16(acc_b >>> 13)

A tap ``t`` greater than the frame's ``history`` reads as zero.

FFT
~~~

A 32-point radix-2 decimation-in-time FFT with a halving at each stage. The
FIR writes ``y_b`` to buffer A at position ``bitrev5(b)``, so the output comes
out in natural order as channel ``k``, 0 to 31 (a tone at ``k`` times 500 kHz
lands in channel ``k``; channels 16 to 31 are negative frequencies). Stage ``s``
(0 to 4) pairs positions ``i`` and ``j = i + 2^s`` within groups of
``2^(s+1)``, with twiddle exponent ``e = (i mod 2^s) * 2^(4-s)``::

    wr = round(32767 * cos(2*pi*e/32))
    wi = -round(32767 * sin(2*pi*e/32))
    tr = (br*wr - bi*wi) >>> 15
    ti = (br*wi + bi*wr) >>> 15
    out_i = sat_16((a + t) >>> 1)       (real and imaginary apart)
    out_j = sat_16((a - t) >>> 1)

``round`` is to the nearest integer. The output ``X_k`` is 16-bit I and Q.

Derotator
~~~~~~~~~

Each channel ``k`` has a chirp NCO with a 32-bit phase ``ph``, a 32-bit
frequency ``fr`` (turns per channel sample times 2^32) and a programmed Doppler
and Doppler rate. For each channel sample::

    if reload[k]:  ph = 0, fr = doppler[k], reload[k] = 0
    p  = ph[31:24]
    c  = round(2047 * cos(2*pi*p/256))
    s  = round(2047 * sin(2*pi*p/256))
    zr = sat_12((xr*c + xi*s) >>> 13)
    zi = sat_12((xi*c - xr*s) >>> 13)
    ph = ph + fr           (modulo 2^32, written back)
    fr = fr + rate[k]      (modulo 2^32, written back)

A memory write command to a program word (32 + ``k``) sets ``reload[k]``. The
dsp reset clears every state word to zero and every ``reload`` flag.

Correlator
~~~~~~~~~~

Channel sample ``n`` of a channel is its derotator output ``z[n]`` in frame
``n``. The unique word ``u[15:0]`` gives chip ``i`` the sign ``s_i = +1`` when
``u[i]`` is 1 and ``-1`` otherwise. Chip 0 is sent first. With ``v`` the
frame's ``history``::

    C[n] = sum over i = 0..15 of s_i * z[n - 15 + i]   (z[n-m] = 0 when m > v)
    P[n] = CI^2 + CQ^2                                   (32 bits)
    M[n] = P[n] >> 13                                     (19 bits)
    A[n] = M[n] + (v >= 16 ? M[n-16] : 0)                 (20 bits)
    S[n] = A[n] + (v >= 32 ? A[n-32] : 0)                 (21 bits)

``C`` is 17-bit signed. A burst preamble of four repetitions gives ``S`` side
peaks 16, 32 and 48 samples either side of the main one, which the peak rule
below rejects.

Peak rule
~~~~~~~~~

Each channel keeps one pending peak (valid flag, ``S`` and age). For each
channel sample, in this order:

1. In a restart frame a valid pending peak is reported first, with the index
   of its own frame, and cleared.
2. The sample is a candidate when ``v >= 64``, the channel is enabled and
   ``S[n] > threshold``. A candidate replaces the pending peak when none is
   valid or when ``S[n]`` is strictly larger (age 0). An equal ``S`` keeps the
   earlier peak.
3. Otherwise a valid pending peak ages by one. When its age reaches 63 it is
   reported and cleared.

A peak is therefore reported after 63 later samples that are none of them
larger, which covers every later ``S`` that holds part of the same preamble.
The record carries the frame index of the peak's own frame, which is the
current frame index minus 63, or in step 1 the previous committed frame's index
minus the age. A pending peak is retained state. It does not hold back
``idle_ack``, is never reported early, and keeps ageing with the frames that
arrive after a clk_dsp stop.

Memories
--------

Every macro is a single-port IHP macro behind a wrapper that ties the BIST
inputs off, ties ``A_DLY`` high and registers ``A_DOUT`` in flip-flops placed
at the macro's pins. Macro contents are never reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word and address
     - After a dsp reset
   * - coefficients
     - 256x16
     - ``h[b][t]`` at ``{b, t}``
     - swept to zero in 256 cycles before the first FIR frame
   * - delay line
     - 256x48
     - two samples of one branch (``[47:24]`` even slot, ``[23:0]`` odd slot,
       each ``{I, Q}``), address ``{b, slot[3:1]}``, slot = frame ``slot``
       modulo 16, written one half at a time by the bit mask
     - taps older than ``history`` read as zero
   * - FFT buffer A, B
     - 64x64
     - ``{32'b0, I[15:0], Q[15:0]}``, address ``{half, position}``, half =
       ``slot`` modulo 2
     - written before read
   * - derotator state
     - 64x64
     - word ``k``: ``{ph, fr}``; word ``32+k``: ``{rate, doppler}``
     - swept to zero in 64 cycles
   * - history bank 0 to 3
     - 256x64
     - ``{1'b0, M[18:0], I[11:0], Q[11:0], A[19:0]}`` (bits 63 to 0), address
       ``{k[4:2], slot}`` for channel ``k`` in bank ``k mod 4``
     - old words read as zero as the correlator rules state

For channel sample ``n`` the lane reads slots ``n-16`` to ``n-1`` (16 reads).
Slots ``n-15`` to ``n-1`` and the new sample form the coherent window. Slot
``n-16`` also returns ``M[n-16]`` and, in its ``A`` field, ``A[n-32]``. The
lane then writes the sample and ``M[n]`` into slot ``n`` (mask off the ``A``
field, which still holds ``A[n-16]``) and ``A[n]`` into the ``A`` field of slot
``n-16``. Channel ``k`` lives in bank ``k mod 4`` and bank ``b`` is served by
lane ``b mod LANES``.

Requests that meet on one memory
--------------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Requests
     - Outcome
   * - coefficients
     - FIR read and ring write command
     - the FIR wins, since it reads every cycle of a frame; the command is
       written between FIR frames and acknowledged after its write
   * - delay line
     - FIR read and sample write
     - the FIR wins; the sample waits in a one-entry holding register (at
       most 3 cycles) and ``smp_ready`` is low while it is full. The FIR reads
       each delay-line word once per branch and uses both halves, so the
       delay line is free in at least 3 of every 8 cycles
   * - FFT buffer A
     - FIR write and FFT access
     - the FIR write wins; the FFT skips its access in that cycle and holds a
       butterfly back while a FIR write is due
   * - FFT buffer B
     - FFT access and derotator read
     - the FFT wins; the derotator reads in B's free cycles
   * - derotator state
     - derotator access and ring write command
     - the derotator wins; the command waits
   * - history bank
     - the lane's own reads and writes
     - one master; the order is fixed by the lane

A coefficient command therefore takes effect from the next FIR frame. A state
command takes effect at the next access of its word: a command to a program
word sets ``reload[k]``, and when it comes after that channel's program word
was read in the current frame it applies from the next frame. A unit starts a
frame only after the next unit has taken its previous one, so back-pressure
from the correlator reaches the FIR and, at worst, the frame input.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift
     - Source
   * - ``clk_dsp``
     - 140 MHz
     - 25 MHz
     - chip clock controller; stopped between pass windows after the idle
       handshake, restarted with state kept
   * - ``clk_adc``
     - 16 MHz
     - 25 MHz
     - forwarded by the ADC with the data; asynchronous, may stop on any edge
   * - ``clk_sys``
     - 50 MHz
     - 25 MHz
     - controller fabric; asynchronous; may stop
   * - ``clk_ring``
     - 10 MHz
     - 25 MHz
     - register ring; asynchronous; runs only while loading

Each domain has an active-low reset port. A reset asserts asynchronously and is
released through a two-flop synchronizer of its own domain. With ``test_mode``
high the synchronizer is bypassed. The reset of one domain never clears a
flip-flop of another domain. Where two domains share a FIFO, the reset of one
side is sent to the other as a synchronized request that stays up until it is
acknowledged, and the other side clears itself synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_dsp_n``
     - 4 clk_dsp cycles
     - clears the dsp pipeline, every partial and committed frame in flight,
       pending peaks, the busy monitor and the event FIFO's write side. The
       input FIFO and the event FIFO are emptied through their clear
       handshakes. The coefficient and derotator state memories are swept to
       zero. The settings are copied again from the ring's holding registers.
       Capture keeps its index counter and resumes writing at the next
       multiple of 32.
   * - ``rst_adc_n``
     - 2 clk_adc cycles
     - clears capture, the DC estimates and the index counter, and empties the
       input FIFO through its clear handshake. The dsp side drops its partial
       frame. The first frame after it is a restart frame.
   * - ``rst_sys_n``
     - 2 clk_sys cycles
     - clears the AXI4-Stream output register and empties the event FIFO
       through its clear handshake. Records not yet accepted are lost and not
       counted as drops.
   * - ``rst_ring_n``
     - 2 clk_ring cycles
     - clears the ring segment, the holding registers and the update count,
       and sets the cleared flag. The dsp and adc sides then take the
       cleared settings, whatever the count was before the reset.

No port accepts a transfer while the logic behind it is in reset:
``evt_tvalid`` is low, samples are not written, and ring updates are ignored.

A FIFO side that has been cleared stays blocked until the other side has
acknowledged the clear, which needs the other side's clock. A dsp reset while
clk_sys is stopped therefore blocks the event FIFO's write side until clk_sys
runs again, and records raised meanwhile are dropped and counted. Writes made
before one side has seen the other side's clear are lost with the FIFO. A
memory write command that is still waiting at a dsp reset is discarded, since
the reset clears both memories and the controller loads them again.

clk_adc stop
~~~~~~~~~~~~

A toggle flip-flop on clk_adc, reset only by ``rst_adc_n``, is synchronized
into clk_dsp. When no toggle has been seen for 24 clk_dsp cycles the detector
reports a stop, at most 32 cycles after the last clk_adc edge. It then holds
capture and the input FIFO's write side in reset, which drops the partial
frame, and keeps the index counter. When toggles resume the reset is released
through the clk_adc synchronizer. The write side then waits for the FIFO's
clear handshake, about 9 clk_adc cycles after the restart, and capture writes
again from the next index that is a multiple of 32 after that. Samples that
are still in capture's pipeline when clk_adc stops are lost with the partial
frame, and a frame counts as dropped when at least one of its samples reached
the dsp side.

Idle handshake
~~~~~~~~~~~~~~

``idle_req`` and ``idle_ack`` are synchronous to clk_dsp. While ``idle_req`` is
high the dsp side accepts no new samples and drops any partial frame. It raises
``idle_ack`` when all of these hold:

- ``idle_req`` has been high for at least 32 cycles, so a clk_adc stop that
  began before it has been seen;
- the partial frame has been dropped;
- every committed frame has left the lanes and every record that it raised is
  in the event FIFO (a pending peak does not count).

The clock controller may then stop clk_dsp. ``idle_ack`` falls one cycle after
``idle_req`` falls. After the restart the dsp side accepts samples again from
the next index that is a multiple of 32, so a clk_adc stop that falls inside a
clk_dsp stop, which cannot be observed, corrupts no frame.

clk_sys stop
~~~~~~~~~~~~

Events wait in the 16-entry event FIFO and the AXI4-Stream output register
(17 records in all) while clk_sys is stopped or ``evt_tready`` is low. A channel reports at most one event per 64 frames, so
the 32 channels raise at most one event per 4 us, and 16 entries hold 64 us
of events at that rate. A clk_sys stop of up to 64 us therefore loses nothing
at any event rate, and longer stops lose nothing while fewer than 16 events
are raised during them. A record that finds the FIFO full is dropped and
counted in ``event_drops``.

Drop flag
~~~~~~~~~

Bit 58 of a record tells software that something was lost between the write
of the previous record and the write of this one. The flag is set on the
first record written into the event FIFO after a loss of either kind:

- a record dropped because it found the event FIFO full or clearing (counted
  in ``event_drops``);
- a partial frame dropped (any clk_dsp cycle in which ``frames_dropped``
  counts: a gap in the indexes, an input FIFO clear, a clk_adc stop or an
  idle handshake inside a frame).

The flag clears when that record is written, so the records after it carry 0
until the next loss, and several losses before one write give one flag. A
loss in the cycle in which a record is written leaves that record as it was,
and the next record carries the flag. A loss with no later record leaves the
flag pending until a record is written or ``rst_dsp_n`` clears it.

The flag marks a point in time, not a place in the index sequence. A clk_adc
stop inside frame 700, for example, drops the partial frame about 28 cycles
after the last clk_adc edge, and the restart frame then flushes the pending
peaks of every lane. The first of those records is written after the drop
and carries the flag, although its index (say 690) and those of the records
after it come from before the gap. Conversely, a stop, an adc reset or an
idle handshake at a frame boundary drops no partial frame and sets no flag,
although the restart that follows also gives no events for 64 frames. With
the ADC running, an idle handshake falls inside a frame almost every time,
so the first record of a pass usually carries the flag.

``event_drops`` and ``frames_dropped`` in the ring status tell which loss it
was. Both are cumulative, and a capture can already count a later loss whose
flag is still pending. A record that carries the flag can itself be lost in
an event FIFO clear (``rst_sys_n``) without a count, so after its own
``rst_sys_n`` software reads both counters. Releases 1.0 to 1.2 set the flag
for dropped records only.

Ring
~~~~

The ring segment is a 152-bit shift register on clk_ring between ``ring_din``
and ``ring_dout``. The clk_ring edge that samples ``ring_update`` high copies
the segment into the holding registers and increments the update count, unless
the segment's ``read_only`` bit is set, and in either case copies the status
into the segment for readback. Configuration therefore takes effect with no
further ring edges. The status includes a 4-bit ``revision`` field, a constant
of the layout's metal revision (1 from release 1.3, 0 before).

The dsp side compares the Gray-coded update count and the ring's cleared flag
with the values that it last applied. When either differs it copies the
holding registers, checks that neither moved during the copy (and copies again
if one did), performs the memory write command if the update carries one, and
then records both as applied, which is the acknowledge. Settings take effect
for the first channel sample of the next frame that leaves the derotator. The
adc side takes ``dc_shift`` the same way with its own applied values. A copy
also follows the release of either side's reset. The controller must read
``dsp_pending`` as 0 before it sends the next memory write command; an update
that arrives while ``dsp_pending`` is 1 sets ``overrun``.

``rst_ring_n`` sets the cleared flag and the next update clears it. The count
alone cannot mark a ring reset, because the count wraps at 256. After exactly
256 updates, for example, a ring reset takes the count from 0 to 0, which is
the count that both sides have applied, and only the flag tells them to take
the cleared settings. The first update after a ring reset changes the flag
and one count bit on the same clk_ring edge, which the check after the copy
covers. ``dsp_pending`` and ``adc_pending`` follow the count alone, so they do
not show the copy that follows a ring reset.

Unit boundaries
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Module
     - Contents
   * - capture
     - clk_adc
     - ``prx_capture``
     - input register, DC removal, index counter, input FIFO write side
   * - frame input
     - clk_dsp
     - ``prx_frame_input``
     - input FIFO read side, frame assembly, commit, restart and drops
   * - FIR
     - clk_dsp
     - ``prx_fir``
     - coefficient memory, delay line, MAC, coefficient sweep
   * - FFT
     - clk_dsp
     - ``prx_fft``
     - buffers A and B, butterfly
   * - derotator
     - clk_dsp
     - ``prx_derotator``
     - state memory, NCO, complex multiply, state sweep
   * - crossbar
     - clk_dsp
     - ``prx_crossbar``
     - corner turn into four staging buffers
   * - correlator lane
     - clk_dsp
     - ``prx_lane``
     - history bank, correlation, sums, peak rule
   * - events
     - clk_dsp, clk_sys
     - ``prx_events``, ``prx_axis_out``
     - record arbitration, event FIFO, AXI4-Stream master
   * - ring
     - clk_ring, clk_dsp, clk_adc
     - ``prx_ring``, ``prx_config``
     - segment, holding registers, copies, status
   * - clocks and resets
     - all
     - ``prx_clock_reset``
     - reset synchronizers, clk_adc stop detector, idle handshake, busy
       monitor

The number of correlator lanes is the top-level parameter ``LANES`` (2 or 4,
built with 4).

Two lanes do not fit the frame schedule. We built the testbench from the
release 1.0 sources twice, once as released and once with the default of
``LANES`` set to 2, and ran the workload run on each with stimulus seed 1 at
the nominal clk_dsp period. The table gives the ``frame_cycles`` figure that
each run printed.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``frame_cycles``
     - Limit
     - Workload run
   * - 4
     - 263
     - 270
     - pass
   * - 2
     - 272
     - 270
     - fail

With two lanes the other eleven runs also fail, each on the ``frame_cycles``
check alone, with figures from 271 to 278 (the most in the backpressure run).
A further build with the testbench's limit raised to 300 passed all twelve
runs, so the records are still right and only the schedule is missed.

Departures from the architecture plan
-------------------------------------

The specification refines the plan in four places, each for a case found in
the design review (:doc:`design_review`).

- A pending peak is reported after 63 later samples that are none larger, not
  16, so that a burst above twice the threshold gives one event (S1).
- A partial frame is dropped before every ``idle_ack``, also when the ADC is
  still running, because a clk_adc stop inside a clk_dsp stop cannot be seen
  (S6).
- A frame that does not follow the previous committed frame restarts
  ``history`` and reports pending peaks first, as a dsp reset does (S5).
- With 12-bit samples and a 16-chip word, ``|C|^2`` has 32 bits, not 40, and
  ``M`` keeps its bits 31 to 13.

Changes in release 1.3
----------------------

Release 1.3 is a metal-only change of release 1.2. Its base layers are
release 1.2's, and the two changes below are made with spare cells.

- The drop flag (record bit 58) is also set after a dropped partial frame,
  as the drop flag section above gives. In release 1.2 it followed dropped
  records only.
- Ring status bits 80:77 hold ``revision``, which reads 1. Releases 1.0 to
  1.2 read zero there.

Nothing else that software can see has changed.
