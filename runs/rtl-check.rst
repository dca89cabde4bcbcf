Synthesis for the RTL comparison
================================

The sign-off command's ``rtl`` check failed on a netlist of the frozen RTL
(a5b29d0, the tree database of the first run on it): 4,245 of 30,969
registers' next states differed from the RTL and 266 of 821 macro inputs,
while ``equiv`` against the synthesized netlist and the bench on both
netlists passed. Almost every failing register was fed by one of a few that
synthesis had renamed or re-encoded:

- The ``memory`` pass in ``synth`` packed register arrays into wide words.
  The any-hit park's ``entry_state`` (32 entries of 3 bits) became 8 words of
  12 bits (``u_hit_commit.u_park.entry_state[0..7][0..11]_reg``), and the ray
  loader's ``state`` and ``done_count`` and the commit unit's
  ``lookup_index`` likewise. ``entry_state`` drives the park entries' clock
  gates, and the loader's state drives the SRAM enables.
- ``fsm`` recoded four registers one-hot, among them ``s5_high_class`` and
  ``s5_low_class`` of the box setup, which are plain pipeline registers
  without a reset.
- Six registers without a reset have a constant 1 input and were removed:
  the top bit of the tmin order key in ``u_box_node.interval_delay`` and
  ``interval`` (dispatch clears tmin's sign), and bit 2 of the result kind
  in ``u_result_queue.hold_result`` (a loader result is LOADED or REJECTED).

``flow/synth.tcl`` now maps register arrays one word at a time
(``memory_collect``, ``memory_map``) ahead of ``synth``, and runs ``synth``
with ``-nofsm``. The six constant registers are listed under ``[[retimed]]``
in the sign-off configuration. A database linked directly from the new
synthesized netlist (no scan, no layout) was then checked:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Synthesis change
     - With ``[[retimed]]``
   * - registers
     - 4,245 of 30,969 differ
     - 36 of 31,212 differ
     - 31,146 of 31,212 proved, the rest by 64 random runs of 20,000 cycles
   * - macros
     - 266 of 821 differ
     - all 821 equal
     - all 821 equal
   * - RTL registers without a partner
     - 171
     - 6
     - 6, listed

The check passed (7 of 7 items, 1,756 s). The new netlist has 147,531 cells
against 147,959 and 30,873 flip-flops against 30,881.

Not run on the new netlist: timing, ``gatesim`` and ``equiv``, and the back
end. The routed run backend-3 used the synthesis before this change, so its
``rtl`` result is the failing one above.
