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
