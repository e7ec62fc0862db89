Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who had
only the requirements and the plan. The first review gave R1 to R16, the second
S1 to S6. Each row names the bench run (``+test=NAME`` of ``porthole_rx_tb``)
or the flow step that covers the finding. The outcome of each run is in the
README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The FIR started each branch as its newest sample arrived. With a sample
       every 8.75 cycles a frame kept the FIR busy for about 280 cycles.
     - serious
     - The FIR starts once the 32nd sample is in the delay line and runs 256
       MAC cycles plus fill and drain.
     - workload (``frame_cycles`` at most 270)
   * - R2
     - The lane's two bank writes per channel sample were missing from the
       budget, so two lanes needed 284 cycles a frame.
     - serious
     - Writes counted; with two lanes a lane alternates banks. Built with
       four lanes, 144 cycles a frame.
     - workload (``frame_cycles``)
   * - R3
     - FFT buffer A is busy in long runs, so a waiting FIR stalled about 160
       cycles a frame and the input FIFO overflowed.
     - serious
     - FIR writes have priority on buffer A and the FFT stalls for them.
     - workload (``frame_cycles``, every record received)
   * - R4
     - A preamble gives local maxima of ``S`` 16, 32 and 48 samples either side
       of the main peak, so threshold and local maximum raised up to five
       events.
     - serious
     - A pending peak per channel, reported after later samples that are
       none larger, stamped with its own frame.
     - preamble
   * - R5
     - After ``rst_dsp_n`` a bank word kept a partial sum from before the
       reset and raised false events in every channel.
     - serious
     - The ``history`` count zeroes old terms and holds events back for 64
       frames.
     - reset_dsp
   * - R6
     - A dropped frame skipped its index, so bank slots returned stale
       samples and sums for many frames.
     - serious
     - Memories are addressed by the count of committed frames; the index
       travels as a tag.
     - stop_restart, restart
   * - R7
     - Two ring updates while clk_dsp was stopped cancelled out, so a setting
       or memory write never took effect.
     - serious
     - Gray-coded update count against the dsp side's applied count; either
       side's reset release forces a copy.
     - ring
   * - R8
     - ``idle_ack`` rose before the stop detector's window had passed, and a
       frame was completed with samples from both sides of an ADC sleep.
     - serious
     - ``idle_ack`` waits 32 cycles after ``idle_req``.
     - idle
   * - R9
     - After ``rst_dsp_n`` alone the input FIFO resumed mid-frame and a frame
       with missing samples was committed.
     - serious
     - A frame is committed only when all 32 indexes arrive in order, and
       capture resumes at a multiple of 32 after any reset.
     - reset_dsp, reset_adc
   * - R10
     - The event FIFO dropped events when full, against the no-loss rule,
       and the record had no drop flag.
     - serious
     - The specification gives the clk_sys stop that loses nothing and sizes
       the FIFO at 16. Bit 58 is the drop flag and ``event_drops`` counts.
     - backpressure, stop_restart
   * - R11
     - The clk_dsp trunk had to go round the macro rows, 2.7 to 3.5 ns of
       insertion against the 2.7 ns limit.
     - serious
     - Rows 1 to 3 leave an aligned channel of at least 60 um at the middle of
       the die.
     - floorplan check; the trunk of the floorplan's Clock trees runs in
       it; ``make check-clocks`` on route-6: 2.257 ns and 0.354 ns
       of skew
   * - R12
     - Macro inputs need up to 1.05 ns of hold at the slow corner, about 1,100
       delay cells that the estimates left out.
     - minor
     - Hold repair with delay cells, counted in the placed cell count, and
       the SRAMs clocked early by their gate's tree depth (0.55 ns against
       the registers' mean at the slow corner on route-6, flow report).
     - flow hold repair; sign-off slack check at the fast corner
   * - R13
     - 16-bit I and Q in a bank word left too few bits for the sums.
     - minor
     - The bank word holds 12-bit I and Q, 19-bit ``M`` and 20-bit ``A``.
     - model self-checks, workload
   * - R14
     - The DC filter constant was copied only into clk_dsp while DC removal
       runs on clk_adc.
     - minor
     - ``dc_shift`` reaches clk_adc with its own applied count.
     - workload (DC offset in the input), ring
   * - R15
     - A window that starts on an odd slot spans 5 delay-line words, 160
       reads a frame.
     - minor
     - Counted in the schedule; it fits.
     - workload (``frame_cycles``)
   * - R16
     - Indexes wrap after 19 and 9.5 hours.
     - minor
     - The wrap is specified; the controller extends the index.
     - not tested: no run is long enough to reach a wrap
   * - S1
     - With a peak above twice the threshold, the side peak 32 samples later
       became a new pending peak after the first report, so one burst gave
       two events.
     - serious
     - A peak is reported after 63 later samples, which covers every ``S``
       that holds part of the same preamble.
     - preamble (case strong)
   * - S2
     - A pending peak could hold ``idle_ack`` back for 13 frames that never
       arrive, or be written early and reported twice.
     - serious
     - A pending peak is retained state: it does not hold ``idle_ack`` back
       and keeps ageing after the restart.
     - idle
   * - S3
     - A status poll while clk_dsp was stopped overwrote a memory write
       command before clk_dsp had copied it.
     - serious
     - A ``read_only`` segment bit: such an update only captures the status.
     - ring
   * - S4
     - One domain's reset asynchronously cleared FIFO logic of a running
       domain, so ``evt_tvalid`` fell without a handshake.
     - serious
     - A reset reaches the other side of a FIFO only as a synchronized
       request held until acknowledged; the offered record stays in a
       clk_sys register reset only by ``rst_sys_n``.
     - reset_dsp, reset_sys, reset_adc
   * - S5
     - Correlation terms from before a clk_adc stop added to noise after it
       and made an event with an index from after the sleep.
     - serious
     - A frame whose index does not follow the previous committed frame is a
       restart frame: pending peaks are reported first and ``history``
       restarts.
     - restart
   * - S6
     - A clk_adc stop inside a clk_dsp stop could not be seen, and the new
       pass completed the old partial frame.
     - serious
     - The partial frame is dropped before every ``idle_ack``, and samples
       are accepted again only from the next multiple of 32.
     - idle

Release 1.3 change
------------------

The change request of release 1.3 (drop flag after a dropped partial frame,
``revision`` in ring status bits 80:77) and its patch plan were reviewed
before the RTL changed, by a reviewer who had the specification, the request
and the plan. The reviewer worked each case in simulation on release 1.2's
RTL and on the planned change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After a capture, bits 80:77 read 0001. A settings load of 77 shifts,
       which filled bits 74:0 from the zero status field in release 1.2,
       now puts bit 77 into ``read_only``, so the update only captures the
       status. The bench's short loads did this.
     - serious
     - None in the layout, since the request fixes the field at 80:77. The
       interface and the integration notes say that every load shifts all
       152 bits, as the loading sequence always did, and the bench's short
       loads shift 81 bits.
     - ring monitor (revision and zero field on every capture), reset_ring
   * - T2
     - The request's reading "the stream is incomplete before this record"
       is wrong both ways. After a clk_adc stop the flagged record and the 25
       after it carry indexes from before the gap, and a stop or adc reset at
       a frame boundary loses 64 frames of events with no flag.
     - serious
     - The specification says that the flag marks a time (the first write
       after a loss), gives the example and states the boundary case.
     - stop_restart, idle, restart, reset_adc (bit 58 of every record)
   * - T3
     - The release 1.2 bench fails every run on the change: its ring monitor
       wants bits 151:77 zero and its record check allows the flag only
       after a dropped record.
     - serious
     - The bench takes the new rule and the revision field, and its cases
       and model are regenerated unchanged.
     - every run
   * - T4
     - A bench at the ports cannot see the cycle of a drop or of a write, so
       when a drop and a write are close it cannot tell which record must
       carry the flag.
     - serious
     - The bench judges the flag in a window and counts the records that it
       cannot decide; every other record must match the rule exactly. A
       further run sweeps a drop across the writes of a flush, one cycle at
       a time, and counts the flags.
     - stop_restart, drop_flag, drop_write
   * - T5
     - With the ADC running, an idle handshake drops a partial frame about
       97% of the time, so the first record of nearly every pass is flagged.
     - minor
     - Stated in the specification and the integration notes.
     - idle (inside a frame)
   * - T6
     - A flagged record written just before an event FIFO clear
       (``rst_sys_n``) is lost uncounted, and the next record carries no
       flag.
     - minor
     - Stated in the specification: after its own ``rst_sys_n`` software
       reads the counters. A further spare gate to set the flag at the
       clear was not added.
     - not covered by a run
   * - T7
     - The request says "at a full FIFO", but a record lost while the FIFO
       clears also counts and sets the flag, and the counters can run ahead
       of the flags.
     - minor
     - Wording in the specification and the interface.
     - backpressure, reset_sys
