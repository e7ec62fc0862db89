metal-eco-2: fanout at the ring_update buffer
=============================================

metal-eco-2 is the metal ECO of the first ``make signoff`` of release 1.3,
on a clean clone of b9bc9ff, fast-forwarded during placement to 6a9f512 (the
commits between change only the bench, the drop-flag check and the records,
which no step before the sign-off run reads). The base layers came out
equal to release 1.2's (``make check-base``: ``6_final.def: OK``,
``6_final.v: OK``), and the patch was metal-eco-1's. The sign-off run of
signoff/porthole_rx_metal.toml failed on one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 237 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst place19674/X 10 (at most 8)
           fail fanout/shift/fast_1p32V_m40C: 1 pins over; worst place19674/X 10 (at most 8)

``place19674`` is the ring_update buffer that drives bit 77's nor2b and
seven more segment bits, already at the SDC's ``set_max_fanout 8``. The
revision mux took both its select and its A1 from it, which made 10 loads,
and the dead nor2b kept its input on the net. Timing and slew were not the
problem (bit 77's path had 51.5 ns of setup slack), so metal-eco-1 had not
shown it.

Fix (commit 7235349, ``flow/metal_eco.tcl``):

- The mux keeps A1 on its group's tie-high net and takes only its select
  from the buffer, since ``ring_update ? 1 : bit 78`` needs no second
  ring_update pin.
- A gate that the patch leaves without loads has its inputs moved to the
  nearest spare tie net with room. The nor2b's input leaves the buffer as
  the mux's select joins it, so the buffer stays at 8 loads, and the dead
  gate leaks as a spare does.
- The stage stops before routing if any net that it touched drives more
  than 8 loads.

The patched database of the fix, on the same base, passed sign-off's
electrical, equiv, frozen and structure checks (``--only``, 140 s):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 32 s
   PASS  frozen       8 of 8 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 140 s

Every other check of the failed run passed on its database (29 passed,
electrical failed; lock, rebuilt, levels and record not applicable), gatesim
(the bench on the routed netlist), power (75.504 mW), DRC (0) and LVS among
them. Its fault check planted the wrong patch of ``tests/faults/metal_wrong_net.tcl``
and equiv caught it:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 115 s
   metal_wrong_net: caught by equiv:registers: 1 of 9910 registers' next states differ from the synthesised netlist: u_events.drop_pending The patch of the fix
changes bit 77's paths by a few ps (setup 51.698 ns, hold 0.290 ns at the
fast corner in function mode, against 51.549 and 0.298). Release 1.3 was
then built again from a clean clone (runs/release-1.3.rst).
