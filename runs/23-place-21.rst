============================================================
Place-21 and place-22: the window load outside the placement
============================================================

Route-17's placement (the RTL of commit d8a68d1, the same as place-20's)
came out at -2.972 ns, TNS -175.5, exactly place-20's figures. Its worst
class, 24 endpoints into the beat plan's page window (``position_page``),
crosses the logic region three times in one cycle. The path starts at the
position's remaining count by the read-ahead queues (y about 1,450 um),
goes south to the placement logic beside the descriptor rings (y about
500 um, 1.7 ns of wire buffers), north again to the new position's ring
(``position_after``, y about 1,310 um, 1.3 ns) and south once more to the
window select (1.3 ns). About 4.3 ns of the 14.7 ns path is wire.

The window load compares the new position's ring with the present one, and
the ring waits on the placement's valid flag. We formed the load for both
values of that flag from the builder state alone, and let the flag select
beside the window, so that only one crossing is left:

::

  function automatic logic ring_if_placed(input logic valid, input logic started);
    builder_state_t state;
    state = state_after;
    state.plan_valid = plan_update ? valid : plan_valid;
    return plan_position(rings_after(state, started)).ring;
  endfunction
  ...
  window_load = walk_last_page ? load_if_last[placement_valid] : load_if_more[placement_valid];

An assertion holds the load equal to the ring compare that it replaces; it
fired on the bench with the select inverted, and the bench passed 18 of 18
with the change (uplink 8,038 Mb/s, latency 20 cycles, as before).

Each run is `make reports` on a clean clone, beside route-17's global route
and detailed route (5 and 3 threads). Figures are placement estimates at ss
with ideal clocks, before timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells at synthesis
     - clk_core WNS (ns)
     - TNS (ns)
     - Into the window
   * - place-20 and route-17
     - none
     - 91,615 (754,246 um2)
     - -2.972
     - -175.5
     - -2.972 (24)
   * - place-21
     - window load for both outcomes
     - 91,288 (753,199 um2)
     - -2.758
     - -173.7
     - -2.758 (24), from ``descriptor_write``
   * - place-22
     - the same, with both outcomes kept through synthesis
     - 91,925 (755,591 um2)
     - -2.629
     - -181.5
     - -2.232 (24), from ``position_ring``

Place-21's netlist had no trace of the two outcomes, and its worst path ran
through ``position_after`` exactly as before: synthesis found the new load
equal to the old compare and merged them back. Place-22 kept the two
outcomes with the keep attribute. The window class gained 0.74 ns, but its
path still crosses the region twice (from the ring flag to the placement
logic and back to the window), and the intakes' classes moved by as much in
the other direction (``op_valid`` into the slot request -2.629 ns against
-2.043 ns). Placements of the same RTL differ by up to 2 ns here
(runs/21-place-17.rst), so neither run shows a gain for the whole design,
and the change is not taken. What route-17 showed instead is that its
repair against the global routes took the same placement from -2.972 to
-0.306 ns, so the loop through the window is no longer the design's
worst path once buffered and sized.

Not run
=======

Neither placement was carried past the detailed placement.
