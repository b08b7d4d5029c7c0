=================================
Sign-off from a clean checkout
=================================

This run was ``make signoff`` on a fresh clone of commit 33616a8 with an empty
HOME, the whole chain from synthesis to GDS, the hand-off views and the full
sign-off, on 8 threads. The flow reached the GDS in about 4 minutes and the
sign-off took 31 minutes, while other simulations shared the machine.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 105 s
   PASS  slack        48 of 48 items passed, 423 s
   FAIL  mutants      1 of 2 items passed, 441 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved
           equivalent, 1 set aside)
           note: survivor 30 (all): rtl/lpc_clock_gate.sv:9:
           u_line_filter.u_clock_gate.enable stuck at 1 at pin GATE
   PASS  lvs          11 of 11 items passed, 1064 s
   SIGNOFF FAIL lpc (not signed off): 28 passed; failed: mutants; not
   applicable: lock, frozen, rebuilt, levels, faults

Every figure equalled the second full sign-off's to the last digit (setup
+0.88635 ns, hold +0.072825 ns, 39,189 cells, 126.38 mW), so the flow rebuilds
the same layout from the committed files.

The one miss was the mutants check. Mutant 30 holds the filter's clock gate
open. In the second sign-off its analysis ended in a proof after 10.3 s of a
14 s processor limit, and the mutant was set aside. Here the same analysis ran
out of its limit, so the mutant counted as a survivor, and with the four real
survivors (3, 7, 8 and 14) the draw fell to 25 of 30. Mutant 97, the filter
sequencer's gate enable, went the same way in the control draw, which still
passed at 80%. The cure was better tests rather than more time: the directed
testbench (tb/lpc_directed_tb.sv) catches mutants 3, 7 and 8, so the draw no
longer depends on how these two analyses end.

The target stopped at the sign-off verdict, so the project's own scripts did
not run behind it. They were run by hand on the same build: the equivalence
proof of the routed netlist and the scan shift passed. The target now runs
every part and fails at the end.
