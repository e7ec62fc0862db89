Unit interfaces
===============

These are the module boundaries inside ``porthole_rx``. Every clk_dsp module
takes ``clk`` (the free-running clk_dsp), ``rst_n`` (the synchronized dsp
reset, asynchronous assert) and ``scan_en`` (the test enable of its clock
gates). Handshakes are valid/ready: a transfer happens in a cycle where both
are high, and valid with its data stays until that cycle. A tag is the 46-bit
frame tag ``{frame_index[33:0], history[6:0], slot[4:0]}`` of the
specification.

Frame input to channelizer
--------------------------

``prx_frame_input`` hands samples one at a time to the FIR, which writes them
into the delay line, and then commits the frame.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at channelizer)
     - Meaning
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - handshake of one sample write
   * - ``smp_branch[4:0]``
     - in
     - branch ``b``, the sample index modulo 32
   * - ``smp_slot[4:0]``
     - in
     - slot of the frame being assembled
   * - ``smp_data[23:0]``
     - in
     - ``{I[11:0], Q[11:0]}``
   * - ``commit_valid``
     - in
     - one-cycle pulse after the 32nd sample of a frame was accepted; the
       channelizer always takes it
   * - ``commit_tag[45:0]``
     - in
     - the committed frame's tag, valid with ``commit_valid``

The frame input never commits a frame while the channelizer has a committed
frame that the FIR has not started (``fir_waiting`` high); it then holds the
32nd sample's ``smp_valid`` until that clears. In normal operation this never
happens, because the FIR finishes a frame in at most 270 cycles.

Channelizer to correlator
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at correlator)
     - Meaning
   * - ``rot_valid``, ``rot_ready``
     - in, out
     - handshake of one channel sample
   * - ``rot_channel[4:0]``
     - in
     - channel ``k``; channels of a frame come in order 0 to 31
   * - ``rot_data[23:0]``
     - in
     - ``{zr[11:0], zi[11:0]}``
   * - ``rot_tag[45:0]``
     - in
     - tag of the sample's frame
   * - ``settings_threshold[23:0]``, ``settings_unique_word[15:0]``,
       ``settings_channel_enable[31:0]``
     - in
     - the copied settings; the correlator takes them when it accepts
       channel 0 of a frame

Correlator to events
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at events)
     - Meaning
   * - ``peak_valid``, ``peak_ready``
     - in, out
     - handshake of one event
   * - ``peak_record[62:0]``
     - in
     - ``{channel[4:0], index[33:0], metric[23:0]}``; the events unit
       inserts the drop flag as bit 58 of the record

Memory write commands
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at channelizer)
     - Meaning
   * - ``coef_cmd_valid``, ``coef_cmd_ready``
     - in, out
     - ``coef_cmd_ready`` is a one-cycle pulse in the cycle the word is
       written; ``coef_cmd_valid`` stays high until then
   * - ``coef_cmd_address[7:0]``, ``coef_cmd_data[15:0]``
     - in
     - coefficient word
   * - ``state_cmd_valid``, ``state_cmd_ready``
     - in, out
     - as above, for the derotator state memory
   * - ``state_cmd_address[5:0]``, ``state_cmd_data[63:0]``
     - in
     - state word

Status
------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``fir_waiting``
     - channelizer
     - a committed frame waits for the FIR to start
   * - ``chan_busy``
     - channelizer
     - a committed frame is in the FIR, FFT or derotator, or waits for one
   * - ``chan_ready``
     - channelizer
     - both memory sweeps after the dsp reset have finished
   * - ``chan_active[2:0]``
     - channelizer
     - FIR, FFT and derotator each high while working on a frame (from its
       start to its last write), for the busy monitor
   * - ``corr_busy``
     - correlator
     - a channel sample or an event record is inside the crossbar or a lane
   * - ``corr_active[LANES-1:0]``
     - correlator
     - each lane high from the first channel sample of a frame to the last
       bank write of that frame
