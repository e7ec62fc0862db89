RTL freeze
==========

The RTL is frozen at commit 3edbd2f, the last commit that changed rtl/. Every
run from place-4 on, route-4 included, was built from it. From here an RTL
change needs a reason from a report, a review or a failing test, and the
coverage check runs in CI (``make ci``).

No change to the RTL came out of the first whole sign-off runs. The rtl
check's 62 mismatches (signoff-1) were registers that synthesis replaced by
constants or merged, and are listed under ``[[retimed]]`` in the sign-off
configuration; the three constant metric bits (``evt_tdata[23:21]``) are the
specified width of S in a 24-bit field.

Change after the freeze
-----------------------

The one change after the freeze is commit 6fb0c81, and cts-4, route-5 and
route-6 were built from it.

A review of the frozen RTL found that the ring's update count wraps at 256.
A ``rst_ring_n`` after exactly a multiple of 256 updates therefore takes the
count from 0 to 0, the value that the dsp and adc sides have already applied,
so neither side copies the cleared holding registers and the settings of the
last update stay in force. The specification says that the cleared settings
take effect after a ring reset.

We added a cleared flag to the ring segment's logic (``prx_ring``). The reset
sets it and the next update clears it. Each side's update tracker takes it
through a two-flop synchronizer beside the Gray count, copies when either
differs from what it last applied, and repeats the copy if either moved
during it. The first update after a ring reset changes the flag and one count
bit on the same edge, which that repeat already covers. The top level carries
the new net from the ring to both trackers, and the sign-off configuration
lists ``u_ring.update_count_cleared`` with the synchronizer crossings. The
status fields and the pending flags are unchanged.

The ``reset_ring`` run gained a last phase. It loads settings that differ
from the cleared ones in every field (``dc_shift`` 1), sends 256 updates in
all, resets the ring alone and streams two bursts. The one on channel 11 lies
wholly before the next update and must raise no event. The one on channel 20
has its first 8 chips before that update, and its record shows whether they
passed DC removal. On the frozen RTL the run fails:

.. code-block:: text

   1226994.6 ns ring reset wrap: 256 updates, update_count 0, applied_count 0, adc_pending 0
   BENCH ERROR 1504350.2 ns reset_ring: unexpected record 5800000158000838; none expected in channel 11
   BENCH ERROR 1628670.2 ns reset_ring: unexpected record a000000196000544; next expected in channel 20: a0000001960004d0
   BENCH ERROR 1781196.4 ns reset_ring: ring reset wrap: expected record a0000001960004d0 (frame serial 469) never arrived
   reset_ring: 4 records received, 3 raised by the model, 250433 clk_dsp cycles, 48 ring statuses
   BENCH FAIL: 3 errors

After the change:

.. code-block:: text

   1226994.6 ns ring reset wrap: 256 updates, update_count 0, applied_count 0, adc_pending 0
   1645969.6 ns ring reset wrap: committed 475 dropped 0 event_drops 0 frame_cycles 263 adc_stopped 0
   reset_ring: 3 records received, 3 raised by the model, 230431 clk_dsp cycles, 48 ring statuses
   BENCH PASS

The channel 20 check was also run once on a copy of the changed RTL whose adc
side was left without the flag. It failed with the two channel 20 errors
above and without the channel 11 one, so each burst checks one side.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL (3edbd2f)
     - After the change
   * - ``reset_ring`` with the new phase
     - BENCH FAIL, 3 errors
     - BENCH PASS
   * - the other eleven runs
     - BENCH PASS (bench before the new phase)
     - BENCH PASS
   * - ``reset_ring`` run time
     - 2.4 s (without the phase)
     - 4.3 s

The sign-off groups that need only the sources, run on the changed tree with
``signoff run signoff/porthole_rx.toml --only lock,design,bench``, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 288 s
   SIGNOFF PARTIAL porthole_rx (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The twelve runs took 39.4 s of simulation together (``rtl_simulation_s``),
close to the 40 s that the sign-off asks for. The new phase is part of
``reset_ring`` because the bench already has the twelve runs that the
sign-off allows.

The layout of route-4 and every run before it were built from the frozen RTL
and do not contain the flag. Coverage, mutants, gate-level simulation and the
rtl and crossing checks were not run on the changed RTL.

Release 1.3 change
------------------

The second change after the freeze is commit 82fa6da, made for release 1.3's
change request: the drop flag (record bit 58) is also set after a dropped
partial frame, and ring status bits 80:77 read ``revision`` 1. Both are made
in metal on release 1.2's layout (runs/metal-eco-1.rst), so the base layers
are still built from release 1.2's RTL, which stays in eco/release-1.2/rtl
for the four changed files (``diff eco/release-1.2/rtl/prx_events.sv
rtl/prx_events.sv`` shows one of them).

- ``prx_frame_input`` gives its ``frame_lost`` (the enable of the
  ``frames_dropped`` counter) to the top level.
- ``prx_events`` sets ``drop_pending`` on a lost record or a dropped frame,
  and ``event_drops`` moves to a process of its own, unchanged.
- ``prx_ring`` loads ``{revision, status}`` into the segment at an update.

The change was reviewed before it was written (doc/design_review.rst, T1 to
T7). The bench took the new rule and the new field, and its directed run
``drop_flag`` fails on release 1.2's RTL and passes on release 1.3's:

.. code-block:: text

   BENCH ERROR 290230.2 ns drop_flag: record 00000000410001e4 has drop flag 0, 1 expected after the loss (clk_adc stop)
   BENCH ERROR 583570.2 ns drop_flag: record 6000000041004de3 has drop flag 0, 1 expected after the loss (idle handshake)
   BENCH ERROR 10894.6 ns ring: revision 0, 1 expected

   294495.2 ns clk_adc stop: drop flags 1 and 0 on records 04000000410001e4 and 08000000410001e4
   452855.5 ns records lost at a full FIFO: drop flags 1 and 0 on records 4c0000008e004dab and d80000008f004de3
   588122.5 ns idle handshake: drop flags 1 and 0 on records 6400000041004de3 and a000000042004de3
   drop_flag: drop flag: 21 records judged, 0 undecided (drop within the detector window of the write)
   BENCH PASS

Measured size
-------------

Counted on the databases of route-4 (``flow/`` of this commit, RTL of
3edbd2f). Cell area counts every standard cell except fill and antenna
cells; utilization is cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (3_place)
     - Routed (6_final)
   * - standard cells
     - 57,567
     - 61,898
   * - cell area (um2)
     - 1,043,888
     - 1,184,595
   * - macros
     - 9, 623,167 um2
     - 9, 623,167 um2
   * - core (um2)
     - 3,220,567 (2,278.08 x 1,413.72 um)
     - 3,220,567
   * - utilization
     - 51.8%
     - 56.1%

The die is 2,298.24 x 1,436.40 um (1.600:1), sized so that the placed design
sits at 52%. The tree, the hold and repair buffers and the scan stitching add
140,707 um2 after placement. Held at 52% with the routed cell area, the core
would be 3,476,465 um2, that is about 2,358.5 x 1,474.1 um at 1.6:1. Which of
the two the outline is fixed at is left to the specification's owner; the
floorplan scripts take any outline on the row and site grid.
