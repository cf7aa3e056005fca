Early sign-off on the three-lane placement
==========================================

After the CI flow on the three-lane RTL, the sign-off command ran in its early form on the globally placed design
(``make signoff-early``, about 4 minutes):

.. code-block:: none

   signoff run signoff/cabac.toml --early build/cabac/results/asap7/cabac/base/3_3_place_gp.def

It passed the lock, placement, constrained and sdc checks and failed on the exceptions. Eight exceptions matched
no path in any mode, all of them the bounds and hold cuts into the synchronizers and from the byte FIFOs' side
flags.

.. code-block:: none

   PASS lock, PASS placement (taps: 38,487 of 38,832 cells on rows judged), PASS constrained
   (19 of 19), PASS sdc (23 of 23).
   FAIL exceptions: "8 of 22 exceptions match no path in any mode: set_max_delay at
   constraints/cabac_func.sdc:80, set_false_path at constraints/cabac_func.sdc:81,
   set_max_delay at constraints/cabac_func.sdc:84, set_false_path at :85,
   set_max_delay at constraints/cabac_shift.sdc:68 and 3 more".

The layout has the paths. A session of the layout tool on the same database finds the path that one of them names,
from ``write_gray[0]`` to ``u_write_pointer_sync.first_stage[0]/D`` through an inverter and the AND of the
synchronous reset, with 1,029 ps of slack against the 1,167 ps bound. The exceptions were written to match every
path into a synchronizer's first stage, which also took the receiving domain's own reset path out of its clock.
Commit ca17524 starts them at the Gray pointers and at the reset control's running flags instead, in all three
SDC files.

==========================================  ============================  ============================
Figure                                      Before                        After (commit ca17524)
==========================================  ============================  ============================
exceptions check                            FAIL                          PASS
Exceptions that match no path               8 of 22                       0 of 14
Endpoints under an exception                254                           254
Same-clock false paths                      the reset paths above         none
==========================================  ============================  ============================

The run after the fix was made on the placed design of the same netlist and passed every check of the early run,
sdc, constrained and exceptions in both modes among them.

Not checked
-----------

An early run leaves out everything that needs a clock tree, parasitics or routing. The run after the fix read a
different DEF of the same netlist (the detailed placement rather than the global one), so its placement check
judged other cells. At four lanes the early run on the CI stage passed the exceptions check as well
(``four_lane_placement.rst``).
